# PEAK-WORKLOAD POWER AND SUPPLY-DROP MAPS
# Both are read from the sign-off runs of the two levels, which must have
# finished: the power tables from a timer session per level on the final
# netlist, sign-off's typical parasitics and its activity of the sustained
# run, the maps from sign-off's static drop of each rail.
POWER_WORK = $(BUILD)/power_report
POWER_LIMITS := signoff/tl1_bank.limits.toml
POWER_PARTITION_LIB = $(BANK)/views_07_eco/tl1_bank_typical.lib
DIE_IR_SCALE := 1.25
DIE_IR_LIMIT_PCT := 3

.PHONY: handoff-power handoff-power-tables handoff-ir-maps
handoff-power: handoff-power-tables handoff-ir-maps

# $(call power_session,DESIGN,NETLIST,SDC,SIGN-OFF FOLDER,PARTITION LIB)
define power_session
@echo "power: $(1)"
@POWER_DESIGN=$(1) POWER_NETLIST=$(2) POWER_SDC=$(3) \
  POWER_SPEF=$(4)/parasitics/TT.spef POWER_ACTIVITY=$(4)/activity/activity.tcl \
  POWER_RAM_LIBS="$(RAM_POWER_LIBS)" POWER_PARTITION_LIB=$(5) POWER_VOLTS=$(IR_VOLTS) \
  POWER_OUT=$(POWER_WORK)/$(1).timer.csv \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/power_report.tcl,$(POWER_WORK)/$(1).log); status=$$?; \
  grep -E '^(ANNOTATED|GROUP|MACRO|PARTITION|FAULT)' $(POWER_WORK)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q '^POWER PASSED' $(POWER_WORK)/$(1).log; then \
    echo "power: $(1) failed, see $(POWER_WORK)/$(1).log"; exit 1; fi
endef

# TABLES
# The partition's table comes first, since the top counts each copy with it.
handoff-power-tables: ram-libs
	rm -rf $(HANDOFF)/power $(POWER_WORK)
	mkdir -p $(HANDOFF)/power $(POWER_WORK)
	$(call power_session,tl1_bank,$(CHECK_BANK_FINAL),constraints/tl1_bank.func.sdc,$(CHECK_BANK_SIGNOFF),)
	scripts/power_split.py --design tl1_bank --timer $(POWER_WORK)/tl1_bank.timer.csv \
	  --signoff-report $(CHECK_BANK_SIGNOFF)/report.json --ram-limits $(POWER_LIMITS) --volts $(IR_VOLTS) \
	  --csv $(HANDOFF)/power/tl1_bank.csv --text $(HANDOFF)/power/tl1_bank.txt
	$(call power_session,erne_tl1,$(CHECK_TOP_FINAL),constraints/erne_tl1.func.sdc,$(CHECK_TOP_SIGNOFF),$(POWER_PARTITION_LIB))
	scripts/power_split.py --design erne_tl1 --timer $(POWER_WORK)/erne_tl1.timer.csv \
	  --signoff-report $(CHECK_TOP_SIGNOFF)/report.json --ram-limits $(POWER_LIMITS) --volts $(IR_VOLTS) \
	  --partition-table $(HANDOFF)/power/tl1_bank.csv --csv $(HANDOFF)/power/erne_tl1.csv \
	  --text $(HANDOFF)/power/erne_tl1.txt

# MAPS
# Each level at its own workload power against its own share of the limit,
# as in the run records, and the whole die at 1.25 times that power, where
# each point inside a partition copy adds the top's drop at that copy to the
# partition's own. The pictures go to runs/, the binned drops beside copies
# of them.
# $(call level_map,DESIGN,SHORT NAME,SIGN-OFF FOLDER,DEF,RAIL)
level_map = scripts/ir_map.py --voltage $(3)/ir/$(5).voltage.csv --rail $(5) --volts $(IR_VOLTS) --bin 0.5 \
  --def $(4) --title $(1) --out runs/ir_$(2)_$(5).png --grid-csv $(HANDOFF)/ir/$(1)_$(5).csv

handoff-ir-maps:
	rm -rf $(HANDOFF)/ir
	mkdir -p $(HANDOFF)/ir
	$(foreach rail,VDD VSS, \
	  $(call level_map,tl1_bank,bank,$(CHECK_BANK_SIGNOFF),$(BANK)/final.def,$(rail)) && \
	  $(call level_map,erne_tl1,top,$(CHECK_TOP_SIGNOFF),$(TOP)/final.def,$(rail)) && \
	  scripts/ir_map.py --voltage $(CHECK_TOP_SIGNOFF)/ir/$(rail).voltage.csv --rail $(rail) --volts $(IR_VOLTS) \
	    --bin 0.5 --def $(TOP)/final.def --partition-voltage $(CHECK_BANK_SIGNOFF)/ir/$(rail).voltage.csv \
	    --partition-def $(BANK)/final.def --scale $(DIE_IR_SCALE) --limit-pct $(DIE_IR_LIMIT_PCT) \
	    --title "erne_tl1 and its eight tl1_bank copies" --out runs/ir_die_$(rail).png \
	    --grid-csv $(HANDOFF)/ir/die_$(rail).csv && ) true
	cp runs/ir_bank_VDD.png runs/ir_bank_VSS.png runs/ir_top_VDD.png runs/ir_top_VSS.png \
	  runs/ir_die_VDD.png runs/ir_die_VSS.png $(HANDOFF)/ir/
