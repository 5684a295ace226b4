# The periods (ps) are the mode's variables: clk 1000 for the 1.0 GHz part and
# 909 for the 1.1 GHz grade; lite_clk twice clk unless given.
if {![info exists period]} { set period 1000 }
if {![info exists lite_period]} { set lite_period [expr {2 * $period}] }

# Capture and functional operation: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] erne_tl1.sdc]
