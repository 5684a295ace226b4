# PEAK-WORKLOAD POWER AND SUPPLY-DROP MAPS
# Both are read from the sign-off runs of the two levels at each grade, which
# must have finished: the power tables from a timer session per level on the
# final netlist, sign-off's typical parasitics and its activity of the
# sustained run at the grade's period, the maps from sign-off's static drop of
# each rail. Each grade's tables and maps go to its own folder.
POWER_WORK = $(BUILD)/power_report
POWER_LIMITS_1000 := signoff/tl1_bank.limits.toml
POWER_LIMITS_1100 := signoff/tl1_bank_1100.limits.toml
POWER_PARTITION_LIB = $(BANK)/views_07_eco/tl1_bank_typical.lib
DIE_IR_SCALE := 1.25
DIE_IR_LIMIT_PCT := 3

.PHONY: handoff-power handoff-power-tables handoff-ir-maps
handoff-power: handoff-power-tables handoff-ir-maps

# $(call power_session,DESIGN,NETLIST,SDC,SIGN-OFF FOLDER,PARTITION LIB,GRADE)
define power_session
@echo "power: $(1) at $(6)"
@POWER_DESIGN=$(1) POWER_NETLIST=$(2) POWER_SDC=$(3) \
  POWER_SPEF=$(4)/parasitics/TT.spef POWER_ACTIVITY=$(4)/activity/activity.tcl \
  POWER_RAM_LIBS="$(RAM_POWER_LIBS)" POWER_PARTITION_LIB=$(5) POWER_VOLTS=$(IR_VOLTS) \
  POWER_PERIOD=$(GRADE_PERIOD_$(6)) POWER_LITE_PERIOD=$(GRADE_LITE_PERIOD_$(6)) \
  POWER_OUT=$(POWER_WORK)/$(6)/$(1).timer.csv \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/power_report.tcl,$(POWER_WORK)/$(6)/$(1).log); status=$$?; \
  grep -E '^(CLOCKS|ANNOTATED|GROUP|MACRO|PARTITION|FAULT)' $(POWER_WORK)/$(6)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q '^POWER PASSED' $(POWER_WORK)/$(6)/$(1).log; then \
    echo "power: $(1) at $(6) failed, see $(POWER_WORK)/$(6)/$(1).log"; exit 1; fi
endef

# TABLES
# The partition's table comes first, since the top counts each copy with it.
# The RAMs count the figures of the grade's limits, which scale with the clock.
# $(call power_tables,GRADE)
define power_tables
$(call power_session,tl1_bank,$(CHECK_BANK_FINAL),constraints/tl1_bank.func.sdc,$(CHECK_BANK_SIGNOFF_$(1)),,$(1))
scripts/power_split.py --design tl1_bank --run $(notdir $(CHECK_BANK_SIGNOFF_$(1))) \
  --timer $(POWER_WORK)/$(1)/tl1_bank.timer.csv --signoff-report $(CHECK_BANK_SIGNOFF_$(1))/report.json \
  --ram-limits $(POWER_LIMITS_$(1)) --volts $(IR_VOLTS) \
  --csv $(HANDOFF)/$(1)/power/tl1_bank.csv --text $(HANDOFF)/$(1)/power/tl1_bank.txt
$(call power_session,erne_tl1,$(CHECK_TOP_FINAL),constraints/erne_tl1.func.sdc,$(CHECK_TOP_SIGNOFF_$(1)),$(POWER_PARTITION_LIB),$(1))
scripts/power_split.py --design erne_tl1 --run $(notdir $(CHECK_TOP_SIGNOFF_$(1))) \
  --timer $(POWER_WORK)/$(1)/erne_tl1.timer.csv --signoff-report $(CHECK_TOP_SIGNOFF_$(1))/report.json \
  --ram-limits $(POWER_LIMITS_$(1)) --volts $(IR_VOLTS) \
  --partition-table $(HANDOFF)/$(1)/power/tl1_bank.csv --csv $(HANDOFF)/$(1)/power/erne_tl1.csv \
  --text $(HANDOFF)/$(1)/power/erne_tl1.txt
endef

handoff-power-tables: $(addprefix handoff-power-tables-,$(GRADES))

handoff-power-tables-%: ram-libs
	rm -rf $(HANDOFF)/$*/power $(POWER_WORK)/$*
	mkdir -p $(HANDOFF)/$*/power $(POWER_WORK)/$*
	$(call power_tables,$*)

# MAPS
# Each level at its own workload power against its own share of the limit,
# as in the run records, and the whole die at 1.25 times that power, where
# each point inside a partition copy adds the top's drop at that copy to the
# partition's own. The pictures go to runs/, named with the grade's suffix,
# and the binned drops beside copies of them.
# $(call level_map,DESIGN,SHORT NAME,SIGN-OFF FOLDER,DEF,RAIL,GRADE)
level_map = scripts/ir_map.py --voltage $(3)/ir/$(5).voltage.csv --rail $(5) --volts $(IR_VOLTS) --bin 0.5 \
  --def $(4) --title $(notdir $(3)) --out runs/ir_$(2)$(GRADE_SUFFIX_$(6))_$(5).png \
  --grid-csv $(HANDOFF)/$(6)/ir/$(1)_$(5).csv

# $(call grade_maps,GRADE)
define grade_maps
rm -rf $(HANDOFF)/$(1)/ir
mkdir -p $(HANDOFF)/$(1)/ir
$(foreach rail,VDD VSS, \
  $(call level_map,tl1_bank,bank,$(CHECK_BANK_SIGNOFF_$(1)),$(BANK)/final.def,$(rail),$(1)) && \
  $(call level_map,erne_tl1,top,$(CHECK_TOP_SIGNOFF_$(1)),$(TOP)/final.def,$(rail),$(1)) && \
  scripts/ir_map.py --voltage $(CHECK_TOP_SIGNOFF_$(1))/ir/$(rail).voltage.csv --rail $(rail) --volts $(IR_VOLTS) \
    --bin 0.5 --def $(TOP)/final.def --partition-voltage $(CHECK_BANK_SIGNOFF_$(1))/ir/$(rail).voltage.csv \
    --partition-def $(BANK)/final.def --scale $(DIE_IR_SCALE) --limit-pct $(DIE_IR_LIMIT_PCT) \
    --title "$(notdir $(CHECK_TOP_SIGNOFF_$(1))) and its eight tl1_bank copies" \
    --out runs/ir_die$(GRADE_SUFFIX_$(1))_$(rail).png --grid-csv $(HANDOFF)/$(1)/ir/die_$(rail).csv && ) true
cp $(foreach map,bank top die,$(foreach rail,VDD VSS,runs/ir_$(map)$(GRADE_SUFFIX_$(1))_$(rail).png)) $(HANDOFF)/$(1)/ir/
endef

handoff-ir-maps: $(addprefix handoff-ir-maps-,$(GRADES))

handoff-ir-maps-%:
	$(call grade_maps,$*)
