# TIMING VIEWS, ABSTRACT CHECK, NETLISTS WITH SUPPLIES AND CLOCK FIGURES
# All read the final layouts of both levels, and the timing views and clock
# figures also sign-off's parasitics, so both levels and their sign-off runs
# must have finished. Logs and the timer's own figures go beside the hand-off
# folder.
VIEWS_WORK = $(dir $(HANDOFF))views_work
PG_THREADS := 2
PG_ADDED_CELLS := TAPCELL_ASAP7_75t_L

.PHONY: handoff-views handoff-liberty handoff-abstract handoff-pg-netlists handoff-clocks handoff-views-check
.PHONY: handoff-views-faults
handoff-views: handoff-liberty handoff-abstract handoff-pg-netlists

# TIMING VIEWS
# Liberty of each level and corner, written on the final netlist with
# sign-off's parasitics of that corner, one corner a session. The top is timed
# on the partition's hand-off view of the same corner. The flow's own views,
# on its own extraction, stay with the layout.
# A view holds arcs and clock tree paths, which depend on no period, and not
# the port budgets of the constraints that it is written from. One set
# therefore serves both speed grades: it is written from the 1.0 GHz part's
# runs and constraints, and checked against flat timing at 1.0 GHz alone.
LIBERTY_WORK = $(VIEWS_WORK)/liberty
LIBERTY_CORNERS := SS TT FF
LIBERTY_SDC_tl1_bank := constraints/tl1_bank.sdc
LIBERTY_SDC_erne_tl1 := constraints/erne_tl1.func.sdc

# $(call liberty_session,LEVEL,CORNER)
liberty_session = log=$(LIBERTY_WORK)/$(1).$(2).log; \
  $(call timing_inputs,$(1),$(2),1000) TIMING_BANK_LIB=$(HANDOFF)/tl1_bank/tl1_bank_$(TIMING_VIEW_$(2)).lib \
  VIEW_SDC=$(LIBERTY_SDC_$(1)) VIEW_OUT=$(HANDOFF)/$(1)/$(1)_$(TIMING_VIEW_$(2)).lib \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/write_view.tcl,$$log); status=$$?; \
  grep -E '^(VIEW|FAULT)' $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^VIEW PASSED' $$log; then echo "liberty: $(1) $(2) failed, see $$log"; exit 1; fi;

handoff-liberty:
	@mkdir -p $(LIBERTY_WORK) $(HANDOFF)/tl1_bank $(HANDOFF)/erne_tl1
	@$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_session,tl1_bank,$(corner)))
	@$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_session,erne_tl1,$(corner)))

# TOP ABSTRACT
# Pins as the final DEF places them, on the sides and layers of the floorplan,
# every metal layer closed, and VDD and VSS on M9 under the bumps.
handoff-abstract:
	scripts/check_abstract.py --lef $(TOP)/views/erne_tl1.lef --def $(TOP)/final.def \
	  --sources $(TOP)/power_sources.toml

# NETLISTS WITH SUPPLIES
# Written from each level's final database, with the taps and without the
# fillers, and checked against the hand-off netlist of the level.
# $(call pg_netlist,LEVEL,BUILD FOLDER)
define pg_netlist
@mkdir -p $(HANDOFF)/$(1) $(VIEWS_WORK)
PG_LEVEL=$(1) PG_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v $(call layout,scripts/pg_netlist.tcl,$(VIEWS_WORK)/$(1).pg.log)
@tail -1 $(VIEWS_WORK)/$(1).pg.log
scripts/check_pg_netlist.py --netlist $(HANDOFF)/$(1)/$(1).pg.v --reference $(2)/final.v --top $(1) \
  --added-cells $(PG_ADDED_CELLS) || { rm -f $(HANDOFF)/$(1)/$(1).pg.v; exit 1; }
endef

handoff-pg-netlists: private PNR_THREADS := $(PG_THREADS)
handoff-pg-netlists:
	$(call pg_netlist,tl1_bank,$(BANK))
	$(call pg_netlist,erne_tl1,$(TOP))

# CLOCK FIGURES
# Three timer sessions a corner: the flat design, the top on the partition's
# timing view as the top's flow times it, and the partition alone.
CLOCK_CORNERS := slow fast
CLOCK_SPEF_slow := SS
CLOCK_SPEF_fast := FF

# $(call clock_session,SESSION,CORNER)
clock_session = log=$(VIEWS_WORK)/clocks/$(1).$(2).log; \
  CLOCK_SESSION=$(1) CLOCK_CORNER=$(2) CLOCK_OUT=$(VIEWS_WORK)/clocks/$(1).$(2).csv \
  CLOCK_TOP_NETLIST=$(TOP)/final.v CLOCK_BANK_NETLIST=$(BANK)/final.v \
  CLOCK_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(CLOCK_SPEF_$(2)).spef \
  CLOCK_BANK_SPEF=$(CHECK_BANK_SIGNOFF)/parasitics/$(CLOCK_SPEF_$(2)).spef \
  CLOCK_BANK_LIB=$(BANK)/views_07_eco/tl1_bank_$(2).lib \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/clock_figures.tcl,$$log) \
  || { grep -E '^(FAULT|Error)' $$log; echo "clocks: $(1) $(2) failed, see $$log"; exit 1; };

handoff-clocks:
	rm -rf $(HANDOFF)/clocks $(VIEWS_WORK)/clocks
	mkdir -p $(HANDOFF)/clocks $(VIEWS_WORK)/clocks
	@$(foreach corner,$(CLOCK_CORNERS),$(foreach session,flat top bank,$(call clock_session,$(session),$(corner))))
	scripts/clock_table.py --figures $(VIEWS_WORK)/clocks \
	  --bank-lib $(foreach corner,$(CLOCK_CORNERS),$(BANK)/views_07_eco/tl1_bank_$(corner).lib) \
	  --top-lib $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF)/erne_tl1/erne_tl1_$(corner).lib) --out $(HANDOFF)/clocks

# VIEWS AGAINST FLAT TIMING
# The top's views at SS and FF against the flat design on sign-off's
# parasitics, each figure from the pins: the clock tree path at each clock
# pin, and for the ports below their setup and hold arcs (inputs) or
# clock-to-output arcs (outputs), both edges. The clock pins take the slew
# that the flat clock figures give them, so the clock figures come first.
VIEWS_CHECK_WORK = $(VIEWS_WORK)/check
VIEWS_CHECK_CORNERS := SS FF
VIEWS_TOLERANCE_PS := 2.0
VIEWS_DATA_SLEW_PS := 10
VIEWS_LOAD_FF := 5
VIEWS_CHECK_PORTS := \
  quad_requests clk {quad_in_valid quad_in_line[0] quad_in_line[135] quad_in_offset[63] quad_in_warp[4] quad_in_ready} \
  quad_results clk {quad_out_ready quad_out_valid quad_out_texel[0] quad_out_texel[511] quad_out_warp[0] quad_out_error[3]} \
  axi4_read clk {m_axi_arready m_axi_rvalid m_axi_rlast m_axi_rdata[0] m_axi_rdata[255] m_axi_rid[8] m_axi_rresp[1] \
    m_axi_arvalid m_axi_rready m_axi_araddr[39] m_axi_arid[0]} \
  axi4_lite lite_clk {s_axil_awvalid s_axil_wvalid s_axil_arvalid s_axil_bready s_axil_rready s_axil_awaddr[11] \
    s_axil_wdata[0] s_axil_araddr[2] s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid \
    s_axil_rdata[0] s_axil_rdata[31] s_axil_bresp[1]} \
  through_bus clk {ldst_in[0] ldst_in[287] ldst_out[0] ldst_out[287]}

# $(call views_figures,CORNER,OUT)
views_figures = log=$(basename $(2)).log; \
  $(call timing_inputs,flat,$(1),1000) FIGURES_OUT=$(2) FIGURES_SDC=$(TOP_SDC) \
  FIGURES_CLOCKS=$(VIEWS_WORK)/clocks/flat.$(TIMING_VIEW_$(1)).csv FIGURES_DATA_SLEW=$(VIEWS_DATA_SLEW_PS) \
  FIGURES_LOAD=$(VIEWS_LOAD_FF) FIGURES_PORTS="$(VIEWS_CHECK_PORTS)" \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/view_figures.tcl,$$log); status=$$?; \
  grep -E '^(FIGURES|FAULT)' $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^FIGURES PASSED' $$log; then echo "views: flat figures at $(1) failed, see $$log"; exit 1; fi;

# $(call views_compare,CORNER,VIEW,OUT)
views_compare = scripts/check_views.py --figures $(VIEWS_CHECK_WORK)/flat.$(1).csv --view $(2) \
  --tolerance-ps $(VIEWS_TOLERANCE_PS) --out $(3)

handoff-views-check:
	@rm -rf $(VIEWS_CHECK_WORK)
	@mkdir -p $(VIEWS_CHECK_WORK)
	@$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_figures,$(corner),$(VIEWS_CHECK_WORK)/flat.$(corner).csv))
	@failed=0; $(foreach corner,$(VIEWS_CHECK_CORNERS),\
	  $(call views_compare,$(corner),$(HANDOFF)/erne_tl1/erne_tl1_$(TIMING_VIEW_$(corner)).lib,$(HANDOFF)/clocks/views.$(corner).csv) \
	  || failed=1;) [ $$failed -eq 0 ]

# BAD INPUTS
# The top's LEF with the clock pin on M4, no M3 obstruction and VSS on M8, the
# partition's netlist with one RAM's VSS left open, and the top's slow view
# with its clk clock tree path 5 ps late. Each check must fail.
VIEWS_FAULTS = $(VIEWS_WORK)/faults

handoff-views-faults:
	@mkdir -p $(VIEWS_FAULTS)
	@failed=0; \
	tests/cases/abstract_damage.py $(TOP)/views/erne_tl1.lef $(VIEWS_FAULTS)/erne_tl1.lef || failed=1; \
	if scripts/check_abstract.py --lef $(VIEWS_FAULTS)/erne_tl1.lef --def $(TOP)/final.def \
	    --sources $(TOP)/power_sources.toml > $(VIEWS_FAULTS)/abstract.log 2>&1; then \
	  echo "abstract: NOT CAUGHT, see $(VIEWS_FAULTS)/abstract.log"; failed=1; \
	else echo "abstract: fails as it should: $$(grep -c '^FAULT' $(VIEWS_FAULTS)/abstract.log) faults"; fi; \
	tests/cases/pg_supply_removed.py $(HANDOFF)/tl1_bank/tl1_bank.pg.v $(VIEWS_FAULTS)/tl1_bank.pg.v || failed=1; \
	if scripts/check_pg_netlist.py --netlist $(VIEWS_FAULTS)/tl1_bank.pg.v --reference $(BANK)/final.v \
	    --top tl1_bank --added-cells $(PG_ADDED_CELLS) > $(VIEWS_FAULTS)/pg.log 2>&1; then \
	  echo "supplies: NOT CAUGHT, see $(VIEWS_FAULTS)/pg.log"; failed=1; \
	else echo "supplies: fails as it should: $$(grep -m1 '^FAULT' $(VIEWS_FAULTS)/pg.log)"; fi; \
	tests/cases/view_clock_shift.py $(HANDOFF)/erne_tl1/erne_tl1_slow.lib $(VIEWS_FAULTS)/erne_tl1_slow.lib || failed=1; \
	if $(call views_compare,SS,$(VIEWS_FAULTS)/erne_tl1_slow.lib,$(VIEWS_FAULTS)/views.SS.csv) \
	    > $(VIEWS_FAULTS)/views.log 2>&1; then \
	  echo "views: NOT CAUGHT, see $(VIEWS_FAULTS)/views.log"; failed=1; \
	elif grep -q '^FAULT clock_tree_max clk rise' $(VIEWS_FAULTS)/views.log; then \
	  echo "views: fails as it should: $$(grep -m1 '^FAULT clock_tree' $(VIEWS_FAULTS)/views.log)"; \
	else echo "views: fails for another reason, see $(VIEWS_FAULTS)/views.log"; failed=1; fi; \
	[ $$failed -eq 0 ]
