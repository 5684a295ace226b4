# The period (ps) is the mode's variable: 1000 for the 1.0 GHz part, 909 for
# the 1.1 GHz grade.
if {![info exists period]} { set period 1000 }

# Capture and functional operation: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tl1_bank.sdc]
