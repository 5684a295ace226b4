# Earliest arrival at the partition's functional inputs after its mean clock arrival (ps)
set partition_input_min 15
