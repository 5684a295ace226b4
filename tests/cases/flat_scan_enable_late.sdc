# Shift with scan_en free, where scan_en changes 9.95 ns into the 10 ns
# period, so that no tree from the port can meet setup.
source [file join [file dirname [info script]] .. .. constraints erne_tl1.shift_enable.sdc]
set_input_delay -clock clk -max 9950 [get_ports scan_en]
