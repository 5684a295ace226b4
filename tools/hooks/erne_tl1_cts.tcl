# The router's repair buffers nets over hardened blocks against crosstalk,
# which no limit of the specification asks for. Over the eight partitions of
# the top that is nearly every net that crosses one on M7 (16,000 nets and
# 17,000 buffers at the first global route), so the cure is left out from the
# clock tree on. The setting is kept in the database.
set_signoff_parts -noise_cures 0
