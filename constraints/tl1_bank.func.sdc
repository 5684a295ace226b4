set period 1000

# Capture and functional operation: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tl1_bank.sdc]
