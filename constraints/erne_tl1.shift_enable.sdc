set period 10000
set lite_period 10000

# Scan shift at 100 MHz with scan_en left free, so that its own paths are
# timed: from the port through its buffer tree to every scan flop's and clock
# gate's test enable, in both partitions and the top. The functional paths
# are timed again at the shift period, which they meet with room.
source [file join [file dirname [info script]] erne_tl1.sdc]
