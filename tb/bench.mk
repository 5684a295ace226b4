# TESTBENCH
BENCH_DIR := build/tb
BENCH_TOP := tl1_tb
BENCH_RUNS := workload latency misses conflicts backpressure errors replay invalidate resets registers order throughbus
BENCH_PERIOD_NS := 1.0
BENCH_RTL := $(shell scripts/design_files design.json) $(wildcard models/*.sv)
BENCH_SOURCES := tb/tl1_tb_pkg.sv tb/tl1_ref_model.sv tb/tl1_l2_model.sv tb/tl1_lite_master.sv \
  tb/tl1_quad_source.sv tb/tl1_tb.sv
# The sign-off command's bench may not reach inside the design, so only this build binds the RAM
# enable monitors, one into each of a bank's four RAMs.
BENCH_MONITORS := tb/tl1_ram_monitor.sv
BENCH_MONITOR_COUNT := 32
# The clock-gate cell comes from a model of our own, so the bench reads no file of the kit.
BENCH_CELLS := tb/tl1_cell_models.sv

# A run passes when its last line of its own, after the simulator's closing report, is BENCH PASS.
bench_verdict = grep -v -e '^- ' -e '^FIGURE ' $(SIM_LOG_LINES) -e '^ *$$' $(1) | tail -1
bench_seconds = awk -v start=$(1) -v end=$(2) 'BEGIN { printf "%6.2f", (end - start) / 1e9 }'

.PHONY: bench bench-runs

# The run list in the form of the bench's plusargs in design.json.
bench-runs:
	@printf '%s\n' $(BENCH_RUNS) | awk 'BEGIN { printf "[" } { printf "%s\"+test=%s\"", (NR > 1 ? ", " : ""), $$0 } END { print "]" }'

# RUNS
# bench_simulate comes from tools/tools.mk: $(call bench_simulate,FILE_LIST,TOP,PLUSARGS).
bench:
	$(if $(bench_simulate),,$(error bench_simulate is not defined; tools/tools.mk names the simulator))
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' "--timescale 1ns/1ps" $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MONITORS) > $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(call bench_simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),+test=$$run +ram_monitors=$(BENCH_MONITOR_COUNT) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s%N); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  printf '%-13s %s s  %s\n' $$run "$$($(call bench_seconds,$$start,$$end))" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  [ $$code -eq 0 ] || { echo "$$run: the simulator exited with $$code"; grep -m 3 -A 1 '^ERROR' $$log; failed=1; }; \
	done; \
	exit $$failed
