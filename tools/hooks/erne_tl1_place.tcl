# Every port keeps a buffer of its own, as sign-off asks of each port that
# switches: the router's setup repair would otherwise take out an input buffer
# that pays nothing (m_axi_rvalid lost its buffer so). The setting is kept in
# the database for the later stages.
set_opt_config -keep_port_buffers 1
