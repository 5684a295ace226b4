# The partition's clock alone, without port delays, so every output is an
# unconstrained endpoint.
create_clock -name clk -period 1000 [get_ports clk]
