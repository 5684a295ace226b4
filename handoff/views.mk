# ABSTRACT CHECK, NETLISTS WITH SUPPLIES AND CLOCK FIGURES
# All read the final layouts of both levels, and the clock figures also
# sign-off's parasitics, so both levels and their sign-off runs must have
# finished. Logs and the timer's own figures go beside the hand-off folder.
VIEWS_WORK = $(dir $(HANDOFF))views_work
PG_THREADS := 2
PG_ADDED_CELLS := TAPCELL_ASAP7_75t_L

.PHONY: handoff-views handoff-abstract handoff-pg-netlists handoff-clocks handoff-views-faults
handoff-views: handoff-abstract handoff-pg-netlists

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
	  --top-lib $(foreach corner,$(CLOCK_CORNERS),$(TOP)/views/erne_tl1_$(corner).lib) --out $(HANDOFF)/clocks

# BAD INPUTS
# The top's LEF with the clock pin on M4, no M3 obstruction and VSS on M8, and
# the partition's netlist with one RAM's VSS left open. Both checks must fail.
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
	[ $$failed -eq 0 ]
