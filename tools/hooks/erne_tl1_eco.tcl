# As at the clock tree: no crosstalk buffers on the nets over the partitions.
set_signoff_parts -noise_cures 0
