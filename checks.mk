# PROJECT CHECKS
# Short checks beside sign-off. Each ends with CHECK PASSED or CHECK FAILED,
# and one that can't run fails. check-faults runs each on a bad input and
# passes only when every one of them fails there.
include tools/sim.mk
include tools/timing.mk

CHECK_OUT := build/checks
comma := ,
CHECK_TIMEOUT := timeout --kill-after=10 1800

.PHONY: checks check-scan-bank check-scan-top check-xprop check-reset-reach check-vt check-utilization check-channels \
  check-flat-timing check-flat-timing-dry check-ir-combined check-size check-clocks check-faults

checks: check-scan-bank check-scan-top check-xprop check-reset-reach check-vt check-utilization check-channels check-flat-timing \
  check-ir-combined check-size

# INPUTS
# The placed databases until the layouts are routed, then CHECK_STAGE=final.
CHECK_STAGE := 04_place
CHECK_BANK_NETLIST = build/tl1_bank/$(CHECK_STAGE).v
CHECK_TOP_NETLIST = build/erne_tl1/$(CHECK_STAGE).v
CHECK_BANK_DEF = build/tl1_bank/$(CHECK_STAGE).def
CHECK_TOP_DEF = build/erne_tl1/$(CHECK_STAGE).def
CHECK_RTL_ROOT := .
CHECK_RAM_MODELS := models/fakeram7_64x256.sv models/fakeregfile_128x64.sv
CHECK_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_LIBERTY = $(filter-out %/fakeram7_64x256.lib %/fakeregfile_128x64.lib,$(shell tclsh scripts/kit_files.tcl slow_libs))

# SCAN SHIFT
# The kit models RVT cells only, so the LVT and SLVT cells of the netlist get
# models made from the slow corner's Liberty functions.
# $(call scan_check,NAME,TOP,NETLISTS,CLOCKS)
define scan_check
@mkdir -p $(CHECK_OUT)/$(1)
@scripts/check_scan.py prepare --top $(2) --netlist $(3) --clocks $(4) --liberty $(CHECK_LIBERTY) \
  --library $(CHECK_KIT_CELLS) $(CHECK_RAM_MODELS) --out $(CHECK_OUT)/$(1)
@$(CHECK_TIMEOUT) $(call check_simulate_netlist,$(CHECK_OUT)/$(1)/files.f,scan_tb,$(CHECK_OUT)/$(1)/sim.log); \
  scripts/check_scan.py judge --out $(CHECK_OUT)/$(1) --log $(CHECK_OUT)/$(1)/sim.log --status $$?
endef

check-scan-bank:
	$(call scan_check,scan-bank,tl1_bank,$(CHECK_BANK_NETLIST),clk)

check-scan-top:
	$(call scan_check,scan-top,erne_tl1,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST),clk lite_clk)

# FOUR-STATE RESET
check-xprop:
	@mkdir -p $(CHECK_OUT)/xprop
	scripts/check_xprop.py prepare --design design.json --rtl-root $(CHECK_RTL_ROOT) \
	  --library $(CHECK_KIT_CELLS) $(CHECK_RAM_MODELS) --out $(CHECK_OUT)/xprop
	@$(CHECK_TIMEOUT) $(call check_simulate,$(CHECK_OUT)/xprop/files.f,tl1_xprop_tb,$(CHECK_OUT)/xprop/sim.log); \
	  scripts/check_xprop.py judge --log $(CHECK_OUT)/xprop/sim.log --status $$?

# RAW RESETS
# Each raw reset may clear only the first two stages of its synchronizer, and
# through them reach the third stage's D pin and the ports' valid and ready
# pins. Sign-off's crossing check does not trace through a clear pin.
RESET_REACH := rst_n:u_core_reset.meta_n,u_core_reset.sync_n:u_core_reset.rst_sync_n \
  lite_rst_n:u_lite_reset.meta_n,u_lite_reset.sync_n:u_lite_reset.rst_sync_n

check-reset-reach:
	scripts/check_reset_reach.py --netlist $(CHECK_TOP_NETLIST) --top erne_tl1 --liberty $(CHECK_LIBERTY) \
	  $(addprefix --reset ,$(RESET_REACH))

# SLVT SHARE
# The specification's limit, at each level and over the flat design.
SLVT_LIMIT_PCT := 35

check-vt:
	scripts/check_vt.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) --max-pct $(SLVT_LIMIT_PCT)

# FLAT UTILIZATION
# The outline is set at RTL freeze from the specification's 53%, counted over
# the cells of all levels and the 32 RAMs. Layout adds buffers to a fixed
# outline, so the figure may move a few points from the target.
UTILIZATION_TARGET_PCT := 53
UTILIZATION_TOLERANCE_PCT := 3

check-utilization:
	scripts/check_utilization.py --top-def $(CHECK_TOP_DEF) --bank-def $(CHECK_BANK_DEF) \
	  --target-pct $(UTILIZATION_TARGET_PCT) --tolerance-pct $(UTILIZATION_TOLERANCE_PCT)

# CHANNELS AND PARTITION ORIENTATION
# The top's floorplan check holds the channels to 12 um and the rows to R0
# and MX, with the rest of the floorplan targets.
check-channels:
	$(TOP_CHECK) --def $(CHECK_TOP_DEF)

# FLAT TIMING
# Both levels' final netlists, with sign-off's parasitics, in both modes at
# the slow and fast corners, and in shift with scan_en free, which times the
# scan enable's own tree. The dry run times the placed netlists with ideal
# wires and clocks.
CHECK_TOP_FINAL := build/erne_tl1/final.v
CHECK_BANK_FINAL := build/tl1_bank/final.v
CHECK_GRADES := $(GRADES)
CHECK_TOP_SIGNOFF_1000 := build/signoff/erne_tl1
CHECK_BANK_SIGNOFF_1000 := build/signoff/tl1_bank
CHECK_TOP_SIGNOFF_1100 := build/signoff/erne_tl1_1100
CHECK_BANK_SIGNOFF_1100 := build/signoff/tl1_bank_1100
# What no period changes reads the 1.0 GHz part's runs.
CHECK_TOP_SIGNOFF = $(CHECK_TOP_SIGNOFF_1000)
CHECK_BANK_SIGNOFF = $(CHECK_BANK_SIGNOFF_1000)
FLAT_MODES := func shift shift_enable
FLAT_CORNERS := slow fast
FLAT_SDC_func := constraints/erne_tl1.func.sdc
FLAT_SDC_shift := constraints/erne_tl1.shift.sdc
FLAT_SDC_shift_enable := constraints/erne_tl1.shift_enable.sdc
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

# Only the functional constraints take a grade's periods. Both shift modes
# run at 10 ns in every grade, so they are timed once, on the parasitics of
# the first grade's runs.
FLAT_GRADED_MODES := func
flat_grades = $(if $(filter $(1),$(FLAT_GRADED_MODES)),$(CHECK_GRADES),-)
flat_run_grade = $(if $(filter -,$(1)),$(firstword $(CHECK_GRADES)),$(1))

# Goals of release 1.3 (ps): setup in func at least +48 at 1.0 GHz and +35 at
# 1.1 GHz, hold at least +6.8 in every mode at both grades, and the scan_en
# tree's hold in shift_enable at least +27.3.
FLAT_SETUP_GOAL_1000 := 48.0
FLAT_SETUP_GOAL_1100 := 35.0
FLAT_HOLD_GOAL := 6.8
FLAT_SCAN_EN_HOLD_GOAL := 27.3

# $(call flat_session,NAME,MODE,CORNER,PARASITICS,TOP NETLIST,BANK NETLIST,GRADE or -)
flat_session = log=$(CHECK_OUT)/$(1)/$(2).$(3)$(if $(filter-out -,$(7)),.$(7)).log; \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_PARASITICS=$(4) \
  FLAT_PERIOD=$(GRADE_PERIOD_$(7)) FLAT_LITE_PERIOD=$(GRADE_LITE_PERIOD_$(7)) \
  FLAT_SETUP_GOAL=$(if $(filter spef,$(4)),$(FLAT_SETUP_GOAL_$(7))) FLAT_HOLD_GOAL=$(if $(filter spef,$(4)),$(FLAT_HOLD_GOAL)) \
  FLAT_SCAN_EN_HOLD_GOAL=$(if $(filter spef,$(4)),$(FLAT_SCAN_EN_HOLD_GOAL)) \
  FLAT_TOP_NETLIST=$(5) FLAT_BANK_NETLIST=$(6) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SIGNOFF_$(call flat_run_grade,$(7)))/parasitics/$(FLAT_SPEF_$(3)).spef \
  FLAT_BANK_SPEF=$(CHECK_BANK_SIGNOFF_$(call flat_run_grade,$(7)))/parasitics/$(FLAT_SPEF_$(3)).spef \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/check_flat_timing.tcl,$$log); status=$$?; \
  grep -E '^(FLAT|PARASITICS|FAULT|NOTE)' $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^CHECK PASSED' $$log; then echo "$(2) $(3)$(if $(filter-out -,$(7)), $(7)): see $$log"; failed=1; fi;

# $(call flat_check,NAME,PARASITICS,TOP NETLIST,BANK NETLIST)
define flat_check
@mkdir -p $(CHECK_OUT)/$(1)
@failed=0; \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach grade,$(call flat_grades,$(mode)),\
    $(call flat_session,$(1),$(mode),$(corner),$(2),$(3),$(4),$(grade))))) \
  if [ $$failed -eq 0 ]; then echo "CHECK PASSED"; else echo "CHECK FAILED"; exit 1; fi
endef

check-flat-timing:
	$(call flat_check,flat-timing,spef,$(CHECK_TOP_FINAL),$(CHECK_BANK_FINAL))

check-flat-timing-dry:
	$(call flat_check,flat-timing-dry,none,$(CHECK_TOP_NETLIST),$(CHECK_BANK_NETLIST))

# COMBINED SUPPLY DROP
# Each level's static drop from its own sign-off run of each grade, at 1.25
# times that grade's workload power, against the specification's 3% of the
# supply. Each report must be that of the grade's run.
CHECK_TOP_REPORT_1000 = $(CHECK_TOP_SIGNOFF_1000)/report.json
CHECK_BANK_REPORT_1000 = $(CHECK_BANK_SIGNOFF_1000)/report.json
CHECK_TOP_REPORT_1100 = $(CHECK_TOP_SIGNOFF_1100)/report.json
CHECK_BANK_REPORT_1100 = $(CHECK_BANK_SIGNOFF_1100)/report.json

check-ir-combined:
	@failed=0; $(foreach grade,$(CHECK_GRADES), \
	  echo "grade $(grade): $(CHECK_TOP_REPORT_$(grade)) and $(CHECK_BANK_REPORT_$(grade))"; \
	  scripts/check_ir_combined.py --top-report $(CHECK_TOP_REPORT_$(grade)) --bank-report $(CHECK_BANK_REPORT_$(grade)) \
	    --top-run $(notdir $(CHECK_TOP_SIGNOFF_$(grade))) --bank-run $(notdir $(CHECK_BANK_SIGNOFF_$(grade))) \
	    --scale 1.25 --limit-pct 3 --volts $(IR_VOLTS) || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "CHECK PASSED"; else echo "CHECK FAILED"; exit 1; fi

# CELLS BY GROUP
# Goals of release 1.3: the hold buffers at most 400 in the partition and
# 1,826 at the top.
HOLD_BUFFERS_MOST_tl1_bank := 400
HOLD_BUFFERS_MOST_erne_tl1 := 1826
# $(call size_check,LEVEL,DEF,NETLIST,BLOCKS)
size_check = scripts/size_breakdown.py --level $(1) --synth build/synth/$(1).v --def $(2) --final $(3) \
  --blocks $(4) --csv $(CHECK_OUT)/size/$(1).csv --most "hold buffers=$(HOLD_BUFFERS_MOST_$(1))" \
  > $(CHECK_OUT)/size/$(1).log 2>&1 || failed=1; grep -E '^(FAULT|$(1):)' $(CHECK_OUT)/size/$(1).log;

check-size:
	@mkdir -p $(CHECK_OUT)/size
	@failed=0; \
	  $(call size_check,tl1_bank,$(CHECK_BANK_DEF),$(CHECK_BANK_NETLIST),fakeram7_64x256$(comma)fakeregfile_128x64) \
	  $(call size_check,erne_tl1,$(CHECK_TOP_DEF),$(CHECK_TOP_NETLIST),tl1_bank) \
	  if [ $$failed -eq 0 ]; then echo "CHECK PASSED"; else echo "CHECK FAILED"; exit 1; fi

# CLOCK TREE
# Reads the hand-off's clock figures and the top's power split at 1.0 GHz, so
# make handoff must have run. Arrivals count at SS and FF, the spread and the
# insertion at SS alone.
CHECK_CLOCKS := build/handoff/clocks/clocks.csv
CHECK_POWER_SPLIT := build/handoff/1000/power/erne_tl1.csv
# Goals of release 1.3 (ps and mW).
CLOCK_PIN_SPREAD_MOST_PS := 5
CLOCK_COPY_OFFSET_MOST_PS := 10
CLOCK_LITE_OFFSET_MOST_PS := 10
CLOCK_SPREAD_MOST_PS := 50
CLOCK_INSERTION_MOST_PS := 326.6
CLOCK_TREE_POWER_MOST_MW := 13.22

check-clocks:
	scripts/check_clocks.py --clocks $(CHECK_CLOCKS) --power $(CHECK_POWER_SPLIT) \
	  --pin-spread-ps $(CLOCK_PIN_SPREAD_MOST_PS) --copy-offset-ps $(CLOCK_COPY_OFFSET_MOST_PS) \
	  --lite-offset-ps $(CLOCK_LITE_OFFSET_MOST_PS) --spread-ps $(CLOCK_SPREAD_MOST_PS) \
	  --insertion-ps $(CLOCK_INSERTION_MOST_PS) --clock-tree-mw $(CLOCK_TREE_POWER_MOST_MW)

# BAD INPUTS
CHECK_FAULTS := $(CHECK_OUT)/faults
CHECK_FAULT_NAMES := scan xprop vt utilization channels flat-timing scan-enable partition-inputs ir-combined size \
  grade-designs clocks clocks-rows clocks-skewed reset-reach
fault_says_scan := ^FAULT (the chains hold|chain [0-9]+)
fault_says_xprop := ^FAULT m_axi_arvalid is unknown
fault_says_reset-reach := ^FAULT lite_rst_n reaches u_lite_regs.enable.* pin D
fault_says_vt := ^FAULT vt_slvt_heavy: SLVT is
fault_says_utilization := ^FAULT utilization is
fault_says_channels := ^FAULT channel east of u_bank0 is
fault_says_flat-timing := ^FAULT func slow at 300 ps: setup slack is
fault_says_scan-enable := ^FAULT shift_enable slow: scan_en setup slack is
fault_says_partition-inputs := ^FAULT func fast at 1000 ps: u_bank[0-7]/[a-z_]+.* arrives
fault_says_ir-combined := ^FAULT VDD at u_bank
fault_says_size := ^FAULT tl1_bank: [0-9]+ hold buffers, more than 100
fault_says_grade-designs := ^FAULT .*/tl1_bank_1100.json differs from designs/tl1_bank.json
fault_says_clocks := ^FAULT slow: partition clk pins spread is 7.0 ps
fault_says_clocks-rows := ^FAULT .*/clocks.csv has no trunk section at slow
fault_says_clocks-skewed := ^FAULT slow: spread over all registers is 108.4 ps

.PHONY: $(addprefix fault-,$(CHECK_FAULT_NAMES))

check-faults:
	@mkdir -p $(CHECK_FAULTS)
	@failed=0; \
	$(foreach fault,$(CHECK_FAULT_NAMES), \
	  log=$(CHECK_FAULTS)/$(fault).log; \
	  $(MAKE) --no-print-directory fault-$(fault) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^CHECK FAILED' $$log && grep -Eq '$(fault_says_$(fault))' $$log; then \
	    echo "$(fault): fails as it should: $$(grep -Em1 '$(fault_says_$(fault))' $$log)"; \
	  else \
	    echo "$(fault): NOT CAUGHT (exit $$status), see $$log"; failed=1; \
	  fi;) \
	[ $$failed -eq 0 ]

# The first scan flop of the partition takes its scan input from a flop halfway down the netlist.
fault-scan:
	tests/cases/scan_rewire.py $(CHECK_BANK_NETLIST) $(CHECK_FAULTS)/scan/tl1_bank.v
	$(MAKE) --no-print-directory check-scan-bank CHECK_BANK_NETLIST=$(CHECK_FAULTS)/scan/tl1_bank.v \
	  CHECK_OUT=$(CHECK_FAULTS)/scan

# A copy of the RTL in which the AR register's valid bit has no reset.
fault-xprop:
	rm -rf $(CHECK_FAULTS)/xprop/rtl
	mkdir -p $(CHECK_FAULTS)/xprop
	cp -r rtl $(CHECK_FAULTS)/xprop/
	patch -d $(CHECK_FAULTS)/xprop -p1 --quiet < tests/cases/xprop_reset_removed.patch
	$(MAKE) --no-print-directory check-xprop CHECK_RTL_ROOT=$(CHECK_FAULTS)/xprop CHECK_OUT=$(CHECK_FAULTS)/xprop

# The ENABLE register samples the second stage of the lite_clk reset synchronizer.
fault-reset-reach:
	tests/cases/reset_reach_rewire.py $(CHECK_TOP_NETLIST) $(CHECK_FAULTS)/reset-reach/erne_tl1.v
	$(MAKE) --no-print-directory check-reset-reach CHECK_TOP_NETLIST=$(CHECK_FAULTS)/reset-reach/erne_tl1.v

# Half of the cells of a small netlist are SLVT.
fault-vt:
	$(MAKE) --no-print-directory check-vt CHECK_TOP_NETLIST=tests/cases/vt_slvt_heavy.v CHECK_BANK_NETLIST=

# Eight partitions of four RAMs on a die of 400 x 100 um.
fault-utilization:
	$(MAKE) --no-print-directory check-utilization CHECK_TOP_DEF=tests/cases/utilization/erne_tl1.def \
	  CHECK_BANK_DEF=tests/cases/utilization/tl1_bank.def

# u_bank1 stands 6.4 um further east, so the channel west of it is 16.4 um.
fault-channels:
	tests/cases/channel_widen.py $(CHECK_TOP_DEF) $(CHECK_FAULTS)/channels/erne_tl1.def
	$(MAKE) --no-print-directory check-channels CHECK_TOP_DEF=$(CHECK_FAULTS)/channels/erne_tl1.def

# The placed netlists at a 300 ps core clock, given as the grade's period, which no path meets.
fault-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing-dry FLAT_MODES=func FLAT_CORNERS=slow CHECK_GRADES=1000 \
	  GRADE_PERIOD_1000=300 GRADE_LITE_PERIOD_1000=600 CHECK_OUT=$(CHECK_FAULTS)/flat-timing

# scan_en arrives 9.95 ns after the clock, which leaves its tree nothing.
fault-scan-enable:
	$(MAKE) --no-print-directory check-flat-timing-dry FLAT_MODES=shift_enable FLAT_CORNERS=slow \
	  FLAT_SDC_shift_enable=tests/cases/flat_scan_enable_late.sdc CHECK_OUT=$(CHECK_FAULTS)/scan-enable

# The routed design held to a partition input arrival of 400 ps after the mean clock arrival.
fault-partition-inputs:
	$(MAKE) --no-print-directory check-flat-timing FLAT_MODES=func FLAT_CORNERS=fast CHECK_GRADES=1000 \
	  FLAT_PARTITION_PORTS=tests/cases/partition_input_late.tcl CHECK_OUT=$(CHECK_FAULTS)/partition-inputs

# Sign-off reports with 1.5% at the top and 1.2% in the partition on VDD.
fault-ir-combined:
	$(MAKE) --no-print-directory check-ir-combined CHECK_GRADES=1000 \
	  CHECK_TOP_REPORT_1000=tests/cases/ir_large/erne_tl1.report.json \
	  CHECK_BANK_REPORT_1000=tests/cases/ir_large/tl1_bank.report.json

# The partition held to 100 hold buffers.
fault-size:
	$(MAKE) --no-print-directory check-size HOLD_BUFFERS_MOST_tl1_bank=100 CHECK_OUT=$(CHECK_FAULTS)/size

# The partition's 1.1 GHz description left with clk at 1 ns.
fault-grade-designs:
	mkdir -p $(CHECK_FAULTS)/grade-designs
	sed 's/"period_ns": 0.909,/"period_ns": 1.0,/' designs/tl1_bank_1100.json > $(CHECK_FAULTS)/grade-designs/tl1_bank_1100.json
	$(MAKE) --no-print-directory check-grade-designs \
	  GRADE_DESIGNS=$(CHECK_FAULTS)/grade-designs/tl1_bank_1100.json:designs/tl1_bank.json

# Figures that meet every clock goal but one: u_bank6's clk pin arrives 7 ps
# after the earliest pin at SS.
fault-clocks:
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS=tests/cases/clocks/clocks.csv \
	  CHECK_POWER_SPLIT=tests/cases/clocks/erne_tl1.power.csv

# Figures that meet every clock goal, but for one flop behind a useful-skew
# buffer that arrives 60 ps after every other register at SS, in a table
# whose flops row leaves it out.
fault-clocks-skewed:
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS=tests/cases/clocks-skewed/clocks.csv \
	  CHECK_POWER_SPLIT=tests/cases/clocks/erne_tl1.power.csv

# The same figures without the trunk rows, which release 1.2's table lacks.
fault-clocks-rows:
	mkdir -p $(CHECK_FAULTS)/clocks-rows
	grep -v '^trunk,' tests/cases/clocks/clocks.csv > $(CHECK_FAULTS)/clocks-rows/clocks.csv
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS=$(CHECK_FAULTS)/clocks-rows/clocks.csv \
	  CHECK_POWER_SPLIT=tests/cases/clocks/erne_tl1.power.csv
