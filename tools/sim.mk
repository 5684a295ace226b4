# SIMULATION FOR THE PROJECT CHECKS
# The simulator runs in four states. It briefly adds a thread of its own while
# it elaborates, so one thread is asked for to stay within two.
CHECK_SIM_THREADS := 1

# $(call check_simulate,FILE_LIST,TOP,LOG): RTL, with the design's assertions
check_simulate = poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --seed 1 \
  --timescale 1ns/1ps -f $(1) --top $(2) > $(3) 2>&1

# $(call check_simulate_netlist,FILE_LIST,TOP,LOG): a netlist from X, with cell models and no delays
check_simulate_netlist = poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --seed 1 \
  --timescale 1ns/1ps -nospecify -f $(1) --top $(2) > $(3) 2>&1
