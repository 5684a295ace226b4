# TOP LEVEL
# The top is laid out on the partition's abstract and slow view, so its steps
# follow the bank's views and the feed points of the bank's grid.
TOP := $(BUILD)/erne_tl1
TOP_RTL := $(shell scripts/design_files design.json)
TOP_SDC := constraints/erne_tl1.func.sdc
TOP_FLOW := flow/erne_tl1/setup.tcl $(wildcard flow/lib/*.tcl) $(TOP_SDC) constraints/erne_tl1.sdc
TOP_BANK := $(BANK)/views/tl1_bank.lef $(BANK)/views/tl1_bank_slow.lib $(BANK)/02_pdn.odb
TOP_THREADS := 6

.PHONY: synth-top floorplan-top gpl-top place-top top-early-def early-top top-bumps top-image
.PHONY: cts-top route-top eco-top hold-top final-top top-routed-image signoff-top

# SYNTHESIS
# The partition stays a box, timed by its slow view.
$(STAMPS)/synth-top.sum: $(TOP_RTL) $(TOP_SDC) constraints/erne_tl1.sdc tools/synth_top.tcl flow/lib/kit.tcl \
    $(BANK)/views/tl1_bank_slow.lib $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(SYNTH_DIR)/erne_tl1.v: private SYNTH_SCRIPT := tools/synth_top.tcl
$(SYNTH_DIR)/erne_tl1.v: private SYNTH_THREADS := $(TOP_THREADS)
$(SYNTH_DIR)/erne_tl1.v: $(STAMPS)/synth-top.sum
	@mkdir -p $(@D) $(TOP)/reports
	$(call synthesize,erne_tl1,$(SYNTH_DIR),$(TOP_SDC),tl1_bank $(BANK)/views/tl1_bank_slow.lib $(TOP_RTL),$(SYNTH_DIR)/erne_tl1.log)
	@cp $(SYNTH_DIR)/erne_tl1.summary $(TOP)/reports/00_synth.summary
	@cat $(SYNTH_DIR)/erne_tl1.summary >> $(BUILD)/runs.log
	@cat $(SYNTH_DIR)/erne_tl1.summary

synth-top: $(SYNTH_DIR)/erne_tl1.v

# WORKLOAD AT THE PORTS
# The top's stages from global placement to routing price the power of the
# sustained workload. Its ports come from the testbench's run workload at
# 1.0 GHz in the simulator (bench_dump in tools/tools.mk), cut to the window
# that the run gives for sign-off's power check. The whole dump is not kept.
TOP_WORKLOAD := $(TOP)/workload_ports.vcd
$(STAMPS)/erne_tl1.workload.sum: $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) scripts/port_vcd.py $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP_WORKLOAD): $(STAMPS)/erne_tl1.workload.sum
	$(if $(bench_dump),,$(error bench_dump is not defined; tools/tools.mk names the simulator))
	@mkdir -p $(TOP)/workload
	@printf '%s\n' "--timescale 1ns/1ps" $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) > $(TOP)/workload/files.f
	$(call bench_dump,$(TOP)/workload/files.f,$(BENCH_TOP),+test=workload +period_ns=$(BENCH_PERIOD_NS),$(TOP)/workload/run.vcd) \
	  > $(TOP)/workload/run.log 2>&1 || { tail -20 $(TOP)/workload/run.log; exit 1; }
	@test "$$($(call bench_verdict,$(TOP)/workload/run.log))" = "BENCH PASS" || \
	  { echo "the workload run did not pass, see $(TOP)/workload/run.log"; exit 1; }
	scripts/port_vcd.py --vcd $(TOP)/workload/run.vcd --scope $(BENCH_TOP).dut \
	  --window-log $(TOP)/workload/run.log --out $@
	@rm -f $(TOP)/workload/run.vcd

# LAYOUT OF THE TOP
# $(call top_stage,STAGE,SCRIPT,PREVIOUS RESULT)
define top_stage
$(STAMPS)/erne_tl1.$(1).sum: $(3) flow/erne_tl1/$(2).tcl $(TOP_FLOW) $(TOP_BANK) $(TOOLS) FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^)

$(TOP)/$(1).odb: private PNR_THREADS := $(TOP_THREADS)
$(TOP)/$(1).odb: $(STAMPS)/erne_tl1.$(1).sum
	@mkdir -p $(TOP)/logs
	$$(call layout,flow/erne_tl1/$(2).tcl,$(TOP)/logs/$(1).log)
	$$(stage_after)
	@tail -1 $(TOP)/logs/$(1).log
endef
$(eval $(call top_stage,01_floorplan,floorplan,$(SYNTH_DIR)/erne_tl1.v))
$(eval $(call top_stage,02_pdn,pdn,$(TOP)/01_floorplan.odb))
$(eval $(call top_stage,03_gpl,gpl,$(TOP)/02_pdn.odb))
$(eval $(call top_stage,04_place,place,$(TOP)/03_gpl.odb))

# Floorplan targets: channels, partition orientation and grid, pin sides,
# routing layers, and at placement the chains.
TOP_CHECK := scripts/check_erne_tl1_floorplan.py --setup flow/erne_tl1/setup.tcl \
  --limits signoff/erne_tl1.limits.toml --bank-lef $(BANK)/views/tl1_bank.lef

floorplan-top: $(TOP)/02_pdn.odb
	$(TOP_CHECK) --def $(TOP)/02_pdn.def

gpl-top: $(TOP)/03_gpl.odb
	$(TOP_CHECK) --def $(TOP)/03_gpl.def --chains

place-top: $(TOP)/04_place.odb
	$(TOP_CHECK) --def $(TOP)/04_place.def --chains

# POWER SOURCES
# Points on the M9 straps under each bump, as sign-off's power.sources.
$(TOP)/power_sources.toml: private PNR_THREADS := 1
$(TOP)/power_sources.toml: $(TOP)/02_pdn.odb flow/erne_tl1/bumps.tcl
	$(call layout,flow/erne_tl1/bumps.tcl,$(TOP)/logs/bumps.log)
	@tail -1 $(TOP)/logs/bumps.log

top-bumps: $(TOP)/power_sources.toml

# SIGN-OFF BEFORE ROUTING
# The placed DEF, with the chains stitched, for sign-off's early run.
$(TOP)/early.def: $(TOP)/04_place.odb
	cp $(TOP)/04_place.def $@

top-early-def: $(TOP)/early.def

early-top: $(TOP)/early.def
	signoff run signoff/erne_tl1.toml --early $(TOP)/early.def --out $(BUILD)/signoff-early-top

# PICTURES
# Drawn by OpenROAD from the placed and the final DEF, without a display.
$(TOP)/reports/top_placed.png: $(TOP)/04_place.odb flow/erne_tl1/image.tcl
	IMAGE_STAGE=04_place QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_splash -exit \
	  flow/erne_tl1/image.tcl > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }

top-image: $(TOP)/reports/top_placed.png

# CLOCK TREE, ROUTING AND ECO
# From the tree on, the top is timed at the slow and fast corners together on
# the routed partition's views, one written per corner.
TOP_LATE_FLOW := flow/erne_tl1/reports.tcl $(BANK)/views_07_eco/tl1_bank.lef \
  $(BANK)/views_07_eco/tl1_bank_slow.lib $(BANK)/views_07_eco/tl1_bank_fast.lib \
  $(BANK)/views_07_eco/tl1_bank_slow.insertion $(BANK)/views_07_eco/tl1_bank_fast.insertion
$(eval $(call top_stage,05_cts,clock,$(TOP)/04_place.odb))
$(eval $(call top_stage,06_route,route,$(TOP)/05_cts.odb))
$(eval $(call top_stage,07_eco,eco,$(TOP)/06_route.odb))
$(eval $(call top_stage,08_hold,hold,$(TOP)/07_eco.odb))
$(foreach stage,05_cts 06_route 07_eco 08_hold,$(eval $(STAMPS)/erne_tl1.$(stage).sum: $(TOP_LATE_FLOW)))
$(foreach stage,03_gpl 04_place 05_cts 06_route,$(eval $(STAMPS)/erne_tl1.$(stage).sum: $(TOP_WORKLOAD)))
# The trunk's and the taps' procedures are sourced by the stages that use them.
$(STAMPS)/erne_tl1.05_cts.sum: flow/erne_tl1/trunk.tcl flow/erne_tl1/taps.tcl
# The ECO stage aims the taps, and the hold stage pads, on the previous
# stage's wires as sign-off extracts them.
$(STAMPS)/erne_tl1.07_eco.sum: flow/erne_tl1/taps.tcl $(TOP)/06_route.spef
$(STAMPS)/erne_tl1.08_hold.sum: $(TOP)/07_eco.spef

# WIRES AS SIGN-OFF EXTRACTS THEM
# OpenROAD's extractor on a routed stage's DEF. The date in the file's header
# is cleared, so that the stages that read it are redone for its content
# alone.
$(TOP)/%.spef: $(TOP)/%.odb flow/erne_tl1/extract.tcl $(BANK)/views_07_eco/tl1_bank.lef
	EXTRACT_STAGE=$* openroad -threads $(TOP_THREADS) -no_splash -exit flow/erne_tl1/extract.tcl \
	  > $(TOP)/logs/$*.extract.log 2>&1 || { tail -20 $(TOP)/logs/$*.extract.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	sed -i '1,20s/^\*DATE .*/*DATE ""/' $@

# A route whose overflow can't be read is no result.
$(TOP)/06_route.odb: private stage_after = @$(call route_overflow,$(TOP)/logs/06_route.log,$(TOP)/reports/06_route.overflow) \
  || { rm -f $@; exit 1; }

cts-top: $(TOP)/05_cts.odb
route-top: $(TOP)/06_route.odb
eco-top: $(TOP)/07_eco.odb
hold-top: $(TOP)/08_hold.odb

# FINAL VIEWS
# The database of the last stage is the final one. Its timing on its wires
# as sign-off extracts them is recorded beside it.
$(TOP)/final.def: $(TOP)/08_hold.odb $(TOP)/reports/08_hold.signoff_wires.summary
	cp $(TOP)/08_hold.def $@

$(TOP)/final.v: $(TOP)/08_hold.odb
	cp $(TOP)/08_hold.v $@

$(TOP)/reports/08_hold.signoff_wires.summary: private PNR_THREADS := $(TOP_THREADS)
$(TOP)/reports/08_hold.signoff_wires.summary: $(TOP)/08_hold.spef flow/erne_tl1/final_timing.tcl
	TIMING_STAGE=08_hold $(call layout,flow/erne_tl1/final_timing.tcl,$(TOP)/logs/08_hold.final_timing.log)
	@tail -1 $(TOP)/logs/08_hold.final_timing.log

# GDS
# The kit's cell layouts fill the standard cells and the routed partition's
# own GDS fills its eight copies. The RAMs inside it stay empty, as the kit
# ships them as abstracts alone.
TOP_LEFS = $(KIT_LEFS) $(abspath $(BANK)/views_07_eco/tl1_bank.lef)

$(TOP)/final.gds: $(TOP)/final.def $(BANK)/final.gds $(BANK)/views_07_eco/tl1_bank.lef flow/erne_tl1/gds.py
	klayout -zz -rd def_file=$< -rd out_file=$@ -rd tech=$(KIT_LAYERS) -rd lefs="$(TOP_LEFS)" \
	  -rd layouts="$(KIT_CELL_GDS)" -rd partition=tl1_bank -rd partition_gds=$(BANK)/final.gds \
	  -rd allow_empty='fake(ram|regfile).*' -r flow/erne_tl1/gds.py \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP)/logs/gds.log

final-top: $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds

$(TOP)/reports/top_routed.png: $(TOP)/final.def flow/erne_tl1/image.tcl
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_splash -exit \
	  flow/erne_tl1/image.tcl > $(TOP)/logs/image_routed.log 2>&1 || { tail -20 $(TOP)/logs/image_routed.log; exit 1; }

top-routed-image: $(TOP)/reports/top_routed.png

$(TOP)/reports/top_trunk.png: $(TOP)/final.def flow/erne_tl1/trunk_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_splash -exit \
	  flow/erne_tl1/trunk_image.tcl > $(TOP)/logs/image_trunk.log 2>&1 || { tail -20 $(TOP)/logs/image_trunk.log; exit 1; }

# SIGN-OFF OF THE TOP
# The levels check reads the partition's own sign-off run, so that run must
# stand first.
signoff-top: final-top $(TOP)/power_sources.toml
	@test -f $(BUILD)/signoff/tl1_bank/report.json || \
	  { echo "signoff-top: run the partition's sign-off first (make signoff-bank)"; exit 1; }
	signoff run signoff/erne_tl1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/erne_tl1

# VIEWS OF THE ROUTED TOP
# LEF, Liberty for each corner and SPEF, one corner a session.
$(STAMPS)/erne_tl1.views.sum: $(TOP)/08_hold.odb flow/erne_tl1/views.tcl $(TOP_FLOW) $(TOP_LATE_FLOW) \
    $(BANK)/views_07_eco/tl1_bank_typical.lib $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(TOP)/views/erne_tl1.lef: private PNR_THREADS := $(TOP_THREADS)
$(TOP)/views/erne_tl1.lef: $(STAMPS)/erne_tl1.views.sum
	@mkdir -p $(TOP)/logs
	VIEW_CORNER=SS $(call layout,flow/erne_tl1/views.tcl,$(TOP)/logs/views_slow.log)
	VIEW_CORNER=TT $(call layout,flow/erne_tl1/views.tcl,$(TOP)/logs/views_typical.log)
	VIEW_CORNER=FF $(call layout,flow/erne_tl1/views.tcl,$(TOP)/logs/views_fast.log)

final-views-top: $(TOP)/views/erne_tl1.lef

# SIZE
# Each level's placed cells split into what synthesis made, by unit, and what
# the layout added: clock tree, hold, port and repair buffers, repair logic,
# tie cells, taps, end caps and fillers. The spare cells are counted apart.
SIZE := $(BUILD)/size
.PHONY: size-breakdown

size-breakdown: $(BANK)/final.def $(BANK)/final.v $(TOP)/final.def $(TOP)/final.v
	@mkdir -p $(SIZE)
	scripts/size_breakdown.py --level tl1_bank --synth $(SYNTH_DIR)/tl1_bank.v --def $(BANK)/final.def \
	  --final $(BANK)/final.v --blocks fakeram7_64x256,fakeregfile_128x64 --csv $(SIZE)/tl1_bank.csv
	scripts/size_breakdown.py --level erne_tl1 --synth $(SYNTH_DIR)/erne_tl1.v --def $(TOP)/final.def \
	  --final $(TOP)/final.v --blocks tl1_bank --csv $(SIZE)/erne_tl1.csv

# HOLD PATHS AND REPAIR CHAINS
# Both read a finished build and change nothing in it. DIAG_BUILD names the
# build to read (another checkout's or a release's), and the reports go to
# this build. The hold margins are those of the levels' hold repair.
DIAG_BUILD = $(BUILD)
DIAG_REPORTS := $(BUILD)/reports
HOLD_MODES := func shift
HOLD_CORNERS := fast
HOLD_SPEF_slow := SS
HOLD_SPEF_fast := FF
HOLD_MARGIN_bank := 8
HOLD_MARGIN_flat := 5
HOLD_SDC_bank := constraints/tl1_bank
HOLD_SDC_flat := constraints/erne_tl1
.PHONY: hold-paths repair-chains

# $(call hold_session,LEVEL,MODE,CORNER)
hold_session = log=$(DIAG_REPORTS)/hold_paths/$(1).$(2).$(3).log; \
  HOLD_LEVEL=$(1) HOLD_MODE=$(2) HOLD_CORNER=$(3) HOLD_MARGIN=$(HOLD_MARGIN_$(1)) \
  HOLD_SDC=$(HOLD_SDC_$(1)).$(2).sdc HOLD_OUT=$(DIAG_REPORTS)/hold_paths/$(1).$(2).$(3).txt \
  HOLD_TOP_NETLIST=$(DIAG_BUILD)/erne_tl1/final.v HOLD_BANK_NETLIST=$(DIAG_BUILD)/tl1_bank/final.v \
  HOLD_TOP_SPEF=$(DIAG_BUILD)/signoff/erne_tl1/parasitics/$(HOLD_SPEF_$(3)).spef \
  HOLD_BANK_SPEF=$(DIAG_BUILD)/signoff/tl1_bank/parasitics/$(HOLD_SPEF_$(3)).spef \
  $(CHECK_TIMEOUT) $(call flat_timing,scripts/hold_paths.tcl,$$log) && grep -q '^hold paths: ' $$log \
  || { grep -E '^(FAULT|Error)' $$log; echo "hold paths: $(1) $(2) $(3) failed, see $$log"; exit 1; }; \
  grep -E '^(CRPR|HOLD)' $$log;

hold-paths:
	@mkdir -p $(DIAG_REPORTS)/hold_paths
	@$(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES),$(foreach level,bank flat, \
	  $(call hold_session,$(level),$(mode),$(corner)))))

# Chains of the top's repair buffers, from the routed DEF, against the wire
# values per layer that the layout tool reads for its estimates.
repair-chains:
	@mkdir -p $(DIAG_REPORTS)/repair_chains
	scripts/repair_chains.py --def $(DIAG_BUILD)/erne_tl1/final.def \
	  --lef $(KIT_LEFS) $(DIAG_BUILD)/tl1_bank/views/tl1_bank.lef \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --out $(DIAG_REPORTS)/repair_chains

# HAND-OFF
# Both levels' GDS, LEF, netlists with and without supplies, SPEF and the SDC
# of each mode, then what rests on the sign-off runs: Liberty for each corner,
# timing per mode and corner, the hand-off SDC with every value resolved,
# power, supply-drop maps and clock figures, with the views checked against
# flat timing. Both levels must have passed sign-off first (make signoff).
HANDOFF := $(BUILD)/handoff
.PHONY: final-views-top handoff handoff-files

handoff: final-bank final-views-bank final-top final-views-top $(TOP)/power_sources.toml
	@for run in tl1_bank tl1_bank_1100 erne_tl1 erne_tl1_1100; do \
	  test -f $(BUILD)/signoff/$$run/report.json || \
	    { echo "handoff: the sign-off run $$run must stand first (make signoff)"; exit 1; }; done
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-views handoff-clocks handoff-views-check handoff-power handoff-timing handoff-sdc
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@wc -l < $(HANDOFF)/SHA256SUMS | xargs echo "handoff: files in $(HANDOFF):"

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tl1_bank $(HANDOFF)/erne_tl1
	cp $(BANK)/final.gds $(BANK)/final.v $(BANK)/views_07_eco/tl1_bank.lef $(HANDOFF)/tl1_bank/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/views/erne_tl1.lef $(HANDOFF)/erne_tl1/
	cd $(HANDOFF) && for level in tl1_bank erne_tl1; do \
	  mv $$level/final.gds $$level/$$level.gds; mv $$level/final.v $$level/$$level.v; \
	  for corner in SS:slow TT:typical FF:fast; do \
	    cp $(CURDIR)/$(BUILD)/signoff/$$level/parasitics/$${corner%%:*}.spef $$level/$${level}_$${corner##*:}.spef || exit 1; \
	  done; done

include handoff/views.mk
include handoff/power.mk
include handoff/timing.mk

# Each hand-off check on its bad input, which it must fail.
.PHONY: handoff-faults
handoff-faults: handoff-views-faults handoff-timing-faults
