# The functional constraints at a 300 ps core clock, which no path of the design meets.
set period 300
set lite_period 600

set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. constraints erne_tl1.sdc]
