# Earliest arrival at the partition's functional inputs after its mean clock arrival (ps)
set partition_input_min 15
# and at its scan inputs, which come from the top's ports through buffers alone
set partition_scan_input_min -10
