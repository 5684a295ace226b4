# EXTRA TESTBENCH
# A bench of its own beside the main one, with the same design files. The
# sign-off configurations of the top name it as an extra bench.
EXTRA_BENCH_DIR := build/tb_extra
EXTRA_BENCH_TOP := tl1_invalidate_tb
EXTRA_BENCH_RUNS := idle
EXTRA_BENCH_SOURCES := tb/tl1_tb_pkg.sv tb/tl1_lite_master.sv tests/tl1_invalidate_tb.sv

.PHONY: bench-extra

bench-extra:
	$(if $(bench_simulate),,$(error bench_simulate is not defined; tools/tools.mk names the simulator))
	@mkdir -p $(EXTRA_BENCH_DIR)
	@printf '%s\n' "--timescale 1ns/1ps" $(BENCH_CELLS) $(BENCH_RTL) $(EXTRA_BENCH_SOURCES) > $(EXTRA_BENCH_DIR)/files.f
	@failed=0; \
	for run in $(EXTRA_BENCH_RUNS); do \
	  log=$(EXTRA_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(call bench_simulate,$(EXTRA_BENCH_DIR)/files.f,$(EXTRA_BENCH_TOP),+test=$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s%N); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  printf '%-13s %s s  %s\n' $$run "$$($(call bench_seconds,$$start,$$end))" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  [ $$code -eq 0 ] || { echo "$$run: the simulator exited with $$code"; grep -m 3 -A 1 '^ERROR' $$log; failed=1; }; \
	done; \
	exit $$failed
