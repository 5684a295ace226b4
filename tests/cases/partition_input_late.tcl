# Earliest arrival at the partition's functional inputs, set past what the top delivers
set partition_input_min 400
set partition_scan_input_min -10
