# TIMING REPORTS
# One timer session for each level, mode and corner, on the final netlists
# with sign-off's parasitics. The top is timed on the partition's views of the
# same corner, and flat is the top with every partition copy in full. Each
# session writes a report and a table, and fails on an unconstrained endpoint.
HANDOFF_TIMING = $(HANDOFF)/timing
TIMING_WORK = $(BUILD)/timing_work
TIMING_LEVELS := tl1_bank erne_tl1 flat
TIMING_MODES := func shift
TIMING_CORNERS := SS TT FF
TIMING_DESIGN_tl1_bank := tl1_bank
TIMING_DESIGN_erne_tl1 := erne_tl1
TIMING_DESIGN_flat := erne_tl1
TIMING_VIEW_SS := slow
TIMING_VIEW_TT := typical
TIMING_VIEW_FF := fast

.PHONY: handoff-timing handoff-sdc handoff-timing-faults

# $(call timing_inputs,LEVEL,CORNER): the session's design in the environment
# The tool's own timing settings stand in its hooks folder.
timing_inputs = FLOW_HOOKS=$(PNR_HOOKS) TIMING_LEVEL=$(1) TIMING_CORNER=$(2) \
  TIMING_BANK_NETLIST=$(CHECK_BANK_FINAL) TIMING_TOP_NETLIST=$(CHECK_TOP_FINAL) \
  TIMING_BANK_SPEF=$(CHECK_BANK_SIGNOFF)/parasitics/$(2).spef TIMING_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(2).spef \
  TIMING_BANK_LIB=$(BANK)/views_07_eco/tl1_bank_$(TIMING_VIEW_$(2)).lib

# $(call timing_session,LEVEL,MODE,CORNER,SDC,REPORT,LOG,MORE SETTINGS), with the table beside the report
timing_session = mkdir -p $(dir $(5)) $(dir $(6)); \
  $(call timing_inputs,$(1),$(3)) TIMING_MODE=$(2) TIMING_SDC=$(4) \
  TIMING_REPORT=$(5) TIMING_TABLE=$(basename $(5)).tsv $(7) \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/timing_report.tcl,$(6)); status=$$?; \
  grep -E '^(TIMING|FAULT|NOTE)' $(6); \
  if [ $$status -ne 0 ] || ! grep -q '^TIMING PASSED' $(6); then echo "$(1) $(2) $(3): see $(6)"; exit 1; fi

define timing_rule
$(HANDOFF_TIMING)/$(1).$(2).$(3).rpt: FORCE
	@$$(call timing_session,$(1),$(2),$(3),constraints/$(TIMING_DESIGN_$(1)).$(2).sdc,$$@,$(TIMING_WORK)/$(1).$(2).$(3).log)
endef
$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_rule,$(level),$(mode),$(corner))))))

TIMING_REPORTS := $(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),\
  $(foreach corner,$(TIMING_CORNERS),$(HANDOFF_TIMING)/$(level).$(mode).$(corner).rpt)))

$(HANDOFF_TIMING)/summary.txt: $(TIMING_REPORTS)
	scripts/timing_summary.py --out $@ $(TIMING_REPORTS:.rpt=.tsv)
	@cat $@

handoff-timing: $(HANDOFF_TIMING)/summary.txt

# HAND-OFF CONSTRAINTS
# The constraints of each level, mode and corner with every value resolved on
# the final layout at that corner, so that they read without the sign-off
# command's procedures. Port budgets count from the register nearest the
# clock's mean arrival, which is another register at each corner, so each
# corner gets its own file. Each is read back in a fresh session at its
# corner, and its worst setup and hold, in every clock and port group, must
# match those of the project's constraints.
HANDOFF_SDC = $(HANDOFF)/sdc
SDC_WORK = $(TIMING_WORK)/sdc
SDC_LEVELS := tl1_bank erne_tl1
SDC_CORNERS := SS FF
SDC_TOLERANCE_PS := 0.1

# $(call sdc_session,LEVEL,MODE,CORNER,OUT,LOG)
sdc_session = mkdir -p $(dir $(4)) $(dir $(5)); \
  $(call timing_inputs,$(1),$(3)) TIMING_MODE=$(2) TIMING_SDC=constraints/$(1).$(2).sdc SDC_OUT=$(4) \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/write_handoff_sdc.tcl,$(5)); status=$$?; \
  grep -E '^(SDC|FAULT)' $(5); \
  if [ $$status -ne 0 ] || ! grep -q '^SDC PASSED' $(5); then echo "$(1) $(2) $(3): see $(5)"; exit 1; fi

define sdc_rule
$(HANDOFF_SDC)/$(1).$(2).$(3).sdc: FORCE
	@$$(call sdc_session,$(1),$(2),$(3),$$@,$(SDC_WORK)/$(1).$(2).$(3).log)

$(SDC_WORK)/$(1).$(2).$(3).rpt: $(HANDOFF_SDC)/$(1).$(2).$(3).sdc
	@$$(call timing_session,$(1),$(2),$(3),$$<,$$@,$$(basename $$@).log,TIMING_STANDALONE=1)
endef
$(foreach level,$(SDC_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call sdc_rule,$(level),$(mode),$(corner))))))

SDC_COMPARED := $(foreach level,$(SDC_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SDC_CORNERS),$(level).$(mode).$(corner))))

$(HANDOFF_SDC)/slacks.txt: $(addprefix $(SDC_WORK)/,$(SDC_COMPARED:=.rpt)) $(addprefix $(HANDOFF_TIMING)/,$(SDC_COMPARED:=.rpt))
	scripts/compare_slacks.py --reference $(HANDOFF_TIMING) --candidate $(SDC_WORK) --levels $(SDC_LEVELS) \
	  --modes $(TIMING_MODES) --tolerance-ps $(SDC_TOLERANCE_PS) --out $@

handoff-sdc: $(HANDOFF_SDC)/slacks.txt

# BAD INPUTS
# Each must fail: the partition timed with its clock alone, which leaves its
# outputs unconstrained, and the top's functional hand-off constraints with
# m_axi_arready 100 ps late.
TIMING_FAULTS = $(TIMING_WORK)/faults

handoff-timing-faults: $(HANDOFF_SDC)/erne_tl1.func.SS.sdc $(HANDOFF_SDC)/erne_tl1.func.FF.sdc \
    $(HANDOFF_TIMING)/erne_tl1.func.SS.rpt $(HANDOFF_TIMING)/erne_tl1.func.FF.rpt
	@rm -rf $(TIMING_FAULTS)
	@mkdir -p $(TIMING_FAULTS)
	@failed=0; \
	  ( $(call timing_session,tl1_bank,func,SS,tests/cases/timing_clock_only.sdc,$(TIMING_FAULTS)/clock_only/tl1_bank.func.SS.rpt,$(TIMING_FAULTS)/clock_only/tl1_bank.func.SS.log) ) \
	    > $(TIMING_FAULTS)/clock_only.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAULT [0-9]* unconstrained endpoints' $(TIMING_FAULTS)/clock_only.log; then \
	    echo "timing report: fails as it should: $$(grep -m1 '^FAULT' $(TIMING_FAULTS)/clock_only.log)"; \
	  else echo "timing report: NOT CAUGHT (exit $$status), see $(TIMING_FAULTS)/clock_only.log"; failed=1; fi; \
	  for corner in $(SDC_CORNERS); do \
	    tests/cases/sdc_port_delay.py $(HANDOFF_SDC)/erne_tl1.func.$$corner.sdc $(TIMING_FAULTS)/sdc/erne_tl1.func.$$corner.sdc; \
	  done; \
	  ( $(call timing_session,erne_tl1,func,SS,$(TIMING_FAULTS)/sdc/erne_tl1.func.SS.sdc,$(TIMING_FAULTS)/readback/erne_tl1.func.SS.rpt,$(TIMING_FAULTS)/readback/erne_tl1.func.SS.log,TIMING_STANDALONE=1) ) \
	    > $(TIMING_FAULTS)/readback.log 2>&1; \
	  ( $(call timing_session,erne_tl1,func,FF,$(TIMING_FAULTS)/sdc/erne_tl1.func.FF.sdc,$(TIMING_FAULTS)/readback/erne_tl1.func.FF.rpt,$(TIMING_FAULTS)/readback/erne_tl1.func.FF.log,TIMING_STANDALONE=1) ) \
	    >> $(TIMING_FAULTS)/readback.log 2>&1; \
	  scripts/compare_slacks.py --reference $(HANDOFF_TIMING) --candidate $(TIMING_FAULTS)/readback --levels erne_tl1 \
	    --modes func --tolerance-ps $(SDC_TOLERANCE_PS) > $(TIMING_FAULTS)/compare.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAULT erne_tl1 func setup SS' $(TIMING_FAULTS)/compare.log; then \
	    echo "hand-off SDC: fails as it should: $$(grep -m1 '^FAULT' $(TIMING_FAULTS)/compare.log)"; \
	  else echo "hand-off SDC: NOT CAUGHT (exit $$status), see $(TIMING_FAULTS)/compare.log"; failed=1; fi; \
	  [ $$failed -eq 0 ]
