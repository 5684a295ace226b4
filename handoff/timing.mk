# TIMING REPORTS
# One timer session for each grade, level, mode and corner, on the final
# netlists with the parasitics of the grade's sign-off runs. The top is timed
# on the partition's views of the same corner, and flat is the top with every
# partition copy in full. Each session writes a report and a table, and fails
# on an unconstrained endpoint. Each grade's reports, constraints and tables
# go to its own folder. Only the functional constraints take the grade's
# periods; shift runs at 10 ns in every grade and is timed in each, so that
# every grade's folder is complete.
TIMING_WORK = $(BUILD)/timing_work
TIMING_LEVELS := tl1_bank erne_tl1 flat
TIMING_MODES := func shift
TIMING_GRADED_MODES := func
TIMING_CORNERS := SS TT FF
TIMING_DESIGN_tl1_bank := tl1_bank
TIMING_DESIGN_erne_tl1 := erne_tl1
TIMING_DESIGN_flat := erne_tl1
TIMING_VIEW_SS := slow
TIMING_VIEW_TT := typical
TIMING_VIEW_FF := fast
TIMING_TITLE_1000 := 1.0 GHz: clk 1000 ps and lite_clk 2000 ps in func, 10 ns in shift.
TIMING_TITLE_1100 := 1.1 GHz grade: clk 909 ps and lite_clk 1818 ps in func, 10 ns in shift.

.PHONY: handoff-timing handoff-sdc handoff-timing-faults

# $(call timing_inputs,LEVEL,CORNER,GRADE): the session's design in the environment
# The tool's own timing settings stand in its hooks folder.
timing_inputs = FLOW_HOOKS=$(PNR_HOOKS) TIMING_LEVEL=$(1) TIMING_CORNER=$(2) \
  TIMING_BANK_NETLIST=$(CHECK_BANK_FINAL) TIMING_TOP_NETLIST=$(CHECK_TOP_FINAL) \
  TIMING_BANK_SPEF=$(CHECK_BANK_SIGNOFF_$(3))/parasitics/$(2).spef \
  TIMING_TOP_SPEF=$(CHECK_TOP_SIGNOFF_$(3))/parasitics/$(2).spef \
  TIMING_BANK_LIB=$(BANK)/views_07_eco/tl1_bank_$(TIMING_VIEW_$(2)).lib

# $(call timing_periods,MODE,GRADE): the grade's periods, for the modes that take them
timing_periods = $(if $(filter $(1),$(TIMING_GRADED_MODES)),TIMING_PERIOD=$(GRADE_PERIOD_$(2)) \
  TIMING_LITE_PERIOD=$(GRADE_LITE_PERIOD_$(2)))

# $(call timing_session,LEVEL,MODE,CORNER,GRADE,SDC,REPORT,LOG,MORE SETTINGS), with the table beside the report
timing_session = mkdir -p $(dir $(6)) $(dir $(7)); \
  $(call timing_inputs,$(1),$(3),$(4)) $(call timing_periods,$(2),$(4)) TIMING_MODE=$(2) TIMING_SDC=$(5) \
  TIMING_REPORT=$(6) TIMING_TABLE=$(basename $(6)).tsv $(8) \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/timing_report.tcl,$(7)); status=$$?; \
  grep -E '^(TIMING|FAULT|NOTE)' $(7); \
  if [ $$status -ne 0 ] || ! grep -q '^TIMING PASSED' $(7); then echo "$(4) $(1) $(2) $(3): see $(7)"; exit 1; fi

# $(call timing_rule,GRADE,LEVEL,MODE,CORNER)
define timing_rule
$(HANDOFF)/$(1)/timing/$(2).$(3).$(4).rpt: FORCE
	@$$(call timing_session,$(2),$(3),$(4),$(1),constraints/$(TIMING_DESIGN_$(2)).$(3).sdc,$$@,$(TIMING_WORK)/$(1)/$(2).$(3).$(4).log)
endef
$(foreach grade,$(GRADES),$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_rule,$(grade),$(level),$(mode),$(corner)))))))

# $(call timing_reports,GRADE)
timing_reports = $(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),\
  $(foreach corner,$(TIMING_CORNERS),$(HANDOFF)/$(1)/timing/$(level).$(mode).$(corner).rpt)))

# $(call timing_summary_rule,GRADE)
define timing_summary_rule
$(HANDOFF)/$(1)/timing/summary.txt: $(call timing_reports,$(1))
	scripts/timing_summary.py --title "$(TIMING_TITLE_$(1))" --out $$@ $$(patsubst %.rpt,%.tsv,$$^)
	@cat $$@
endef
$(foreach grade,$(GRADES),$(eval $(call timing_summary_rule,$(grade))))

handoff-timing: $(foreach grade,$(GRADES),$(HANDOFF)/$(grade)/timing/summary.txt)

# HAND-OFF CONSTRAINTS
# The constraints of each grade, level, mode and corner with every value
# resolved on the final layout at that corner, so that they read without the
# sign-off command's procedures or the grade's variables. Port budgets count
# from the register nearest the clock's mean arrival, which is another
# register at each corner, so each corner gets its own file. Each is read
# back in a fresh session at its corner, and its worst setup and hold, in
# every clock and port group, must match those of the project's constraints
# at the same grade.
SDC_LEVELS := tl1_bank erne_tl1
SDC_CORNERS := SS FF
SDC_TOLERANCE_PS := 0.1

# $(call sdc_session,LEVEL,MODE,CORNER,GRADE,OUT,LOG)
sdc_session = mkdir -p $(dir $(5)) $(dir $(6)); \
  $(call timing_inputs,$(1),$(3),$(4)) $(call timing_periods,$(2),$(4)) TIMING_MODE=$(2) \
  TIMING_SDC=constraints/$(1).$(2).sdc SDC_OUT=$(5) \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/write_handoff_sdc.tcl,$(6)); status=$$?; \
  grep -E '^(SDC|FAULT)' $(6); \
  if [ $$status -ne 0 ] || ! grep -q '^SDC PASSED' $(6); then echo "$(4) $(1) $(2) $(3): see $(6)"; exit 1; fi

# $(call sdc_rule,GRADE,LEVEL,MODE,CORNER)
define sdc_rule
$(HANDOFF)/$(1)/sdc/$(2).$(3).$(4).sdc: FORCE
	@$$(call sdc_session,$(2),$(3),$(4),$(1),$$@,$(TIMING_WORK)/$(1)/sdc/$(2).$(3).$(4).log)

$(TIMING_WORK)/$(1)/sdc/$(2).$(3).$(4).rpt: $(HANDOFF)/$(1)/sdc/$(2).$(3).$(4).sdc
	@$$(call timing_session,$(2),$(3),$(4),$(1),$$<,$$@,$$(basename $$@).log,TIMING_STANDALONE=1)
endef
$(foreach grade,$(GRADES),$(foreach level,$(SDC_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call sdc_rule,$(grade),$(level),$(mode),$(corner)))))))

SDC_COMPARED := $(foreach level,$(SDC_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SDC_CORNERS),$(level).$(mode).$(corner))))

# $(call sdc_compare_rule,GRADE)
define sdc_compare_rule
$(HANDOFF)/$(1)/sdc/slacks.txt: $(addprefix $(TIMING_WORK)/$(1)/sdc/,$(SDC_COMPARED:=.rpt)) \
    $(addprefix $(HANDOFF)/$(1)/timing/,$(SDC_COMPARED:=.rpt))
	scripts/compare_slacks.py --reference $(HANDOFF)/$(1)/timing --candidate $(TIMING_WORK)/$(1)/sdc \
	  --levels $(SDC_LEVELS) --modes $(TIMING_MODES) --tolerance-ps $(SDC_TOLERANCE_PS) --out $$@
endef
$(foreach grade,$(GRADES),$(eval $(call sdc_compare_rule,$(grade))))

handoff-sdc: $(foreach grade,$(GRADES),$(HANDOFF)/$(grade)/sdc/slacks.txt)

# BAD INPUTS
# Each must fail: the partition timed with its clock alone, which leaves its
# outputs unconstrained, and the top's functional hand-off constraints of the
# 1.0 GHz part with m_axi_arready 100 ps late. The grades share these checks,
# so they are run on bad inputs once.
TIMING_FAULTS = $(TIMING_WORK)/faults
FAULT_TIMING = $(HANDOFF)/1000/timing
FAULT_SDC = $(HANDOFF)/1000/sdc

handoff-timing-faults: $(FAULT_SDC)/erne_tl1.func.SS.sdc $(FAULT_SDC)/erne_tl1.func.FF.sdc \
    $(FAULT_TIMING)/erne_tl1.func.SS.rpt $(FAULT_TIMING)/erne_tl1.func.FF.rpt
	@rm -rf $(TIMING_FAULTS)
	@mkdir -p $(TIMING_FAULTS)
	@failed=0; \
	  ( $(call timing_session,tl1_bank,func,SS,1000,tests/cases/timing_clock_only.sdc,$(TIMING_FAULTS)/clock_only/tl1_bank.func.SS.rpt,$(TIMING_FAULTS)/clock_only/tl1_bank.func.SS.log) ) \
	    > $(TIMING_FAULTS)/clock_only.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAULT [0-9]* unconstrained endpoints' $(TIMING_FAULTS)/clock_only.log; then \
	    echo "timing report: fails as it should: $$(grep -m1 '^FAULT' $(TIMING_FAULTS)/clock_only.log)"; \
	  else echo "timing report: NOT CAUGHT (exit $$status), see $(TIMING_FAULTS)/clock_only.log"; failed=1; fi; \
	  for corner in $(SDC_CORNERS); do \
	    tests/cases/sdc_port_delay.py $(FAULT_SDC)/erne_tl1.func.$$corner.sdc $(TIMING_FAULTS)/sdc/erne_tl1.func.$$corner.sdc; \
	  done; \
	  ( $(call timing_session,erne_tl1,func,SS,1000,$(TIMING_FAULTS)/sdc/erne_tl1.func.SS.sdc,$(TIMING_FAULTS)/readback/erne_tl1.func.SS.rpt,$(TIMING_FAULTS)/readback/erne_tl1.func.SS.log,TIMING_STANDALONE=1) ) \
	    > $(TIMING_FAULTS)/readback.log 2>&1; \
	  ( $(call timing_session,erne_tl1,func,FF,1000,$(TIMING_FAULTS)/sdc/erne_tl1.func.FF.sdc,$(TIMING_FAULTS)/readback/erne_tl1.func.FF.rpt,$(TIMING_FAULTS)/readback/erne_tl1.func.FF.log,TIMING_STANDALONE=1) ) \
	    >> $(TIMING_FAULTS)/readback.log 2>&1; \
	  scripts/compare_slacks.py --reference $(FAULT_TIMING) --candidate $(TIMING_FAULTS)/readback --levels erne_tl1 \
	    --modes func --tolerance-ps $(SDC_TOLERANCE_PS) > $(TIMING_FAULTS)/compare.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAULT erne_tl1 func setup SS' $(TIMING_FAULTS)/compare.log; then \
	    echo "hand-off SDC: fails as it should: $$(grep -m1 '^FAULT' $(TIMING_FAULTS)/compare.log)"; \
	  else echo "hand-off SDC: NOT CAUGHT (exit $$status), see $(TIMING_FAULTS)/compare.log"; failed=1; fi; \
	  [ $$failed -eq 0 ]
