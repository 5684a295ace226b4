-include model/model.mk
-include tb/bench.mk
-include tests/bench.mk
include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
BANK := $(BUILD)/tl1_bank

BANK_RTL := $(shell scripts/design_files designs/tl1_bank.json)
BANK_SDC := constraints/tl1_bank.sdc
BANK_FLOW := flow/tl1_bank/setup.tcl $(wildcard flow/lib/*.tcl) $(BANK_SDC)
KIT_LIBS := $(shell tclsh scripts/kit_files.tcl slow_libs)
TOOLS := $(TOOL_FILES) $(STAMPS)/tools.versions

# SPEED GRADES
# One layout serves the 1.0 GHz part and the 1.1 GHz grade. Each grade has
# its own sign-off run per level, named with its suffix, and the functional
# constraints take its periods (ps) as the variables period and lite_period.
GRADES := 1000 1100
GRADE_PERIOD_1000 := 1000
GRADE_LITE_PERIOD_1000 := 2000
GRADE_SUFFIX_1000 :=
GRADE_PERIOD_1100 := 909
GRADE_LITE_PERIOD_1100 := 1818
GRADE_SUFFIX_1100 := _1100

.DEFAULT_GOAL := all
.PHONY: all synth-bank floorplan-bank gpl-bank place-bank bank-views ci-flow equiv-bank early-bank clean FORCE

all: place-bank bank-views equiv-bank

# Each step has a stamp that holds a hash of its inputs' content. The stamp is
# rewritten only when that hash changes, and the step's result depends on it.
$(STAMPS)/tools.versions: FORCE
	@mkdir -p $(@D)
	@$(tool_versions) > $@.new 2>&1
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS
$(STAMPS)/synth-bank.sum: $(BANK_RTL) $(BANK_SDC) flow/lib/kit.tcl $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(SYNTH_DIR)/tl1_bank.v: $(STAMPS)/synth-bank.sum
	@mkdir -p $(@D)
	$(call synthesize,tl1_bank,$(SYNTH_DIR),$(BANK_SDC),$(BANK_RTL),$(SYNTH_DIR)/tl1_bank.log)
	@$(call synthesis_summary,$(SYNTH_DIR)/tl1_bank.log)

synth-bank: $(SYNTH_DIR)/tl1_bank.v

# LAYOUT OF THE BANK
# $(call bank_stage,STAGE,SCRIPT,PREVIOUS RESULT)
define bank_stage
$(STAMPS)/tl1_bank.$(1).sum: $(3) flow/tl1_bank/$(2).tcl $(BANK_FLOW) $(TOOLS) FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^)

$(BANK)/$(1).odb: $(STAMPS)/tl1_bank.$(1).sum
	@mkdir -p $(BANK)/logs
	$$(call layout,flow/tl1_bank/$(2).tcl,$(BANK)/logs/$(1).log)
	$$(stage_after)
	@tail -1 $(BANK)/logs/$(1).log
endef
$(eval $(call bank_stage,01_floorplan,floorplan,$(SYNTH_DIR)/tl1_bank.v))
$(eval $(call bank_stage,02_pdn,pdn,$(BANK)/01_floorplan.odb))
$(eval $(call bank_stage,03_gpl,gpl,$(BANK)/02_pdn.odb))
$(eval $(call bank_stage,04_place,place,$(BANK)/03_gpl.odb))

floorplan-bank: $(BANK)/02_pdn.odb
gpl-bank: $(BANK)/03_gpl.odb
place-bank: $(BANK)/04_place.odb
	scripts/check_layout.py --def $(BANK)/04_place.def --stage detailed $(BANK_TARGETS)

# Floorplan and scan targets that the placed partition is held to.
BANK_TARGETS := --setup flow/tl1_bank/setup.tcl --limits signoff/tl1_bank.limits.toml --chains 4 --max-density 70

# ABSTRACT VIEWS
BANK_VIEWS := $(addprefix $(BANK)/views/tl1_bank_,slow.lib typical.lib fast.lib)

$(STAMPS)/tl1_bank.views.sum: $(BANK)/04_place.odb flow/tl1_bank/views.tcl $(BANK_FLOW) $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/views/tl1_bank.lef: $(STAMPS)/tl1_bank.views.sum
	@mkdir -p $(BANK)/logs
	VIEW_CORNER=SS $(call layout,flow/tl1_bank/views.tcl,$(BANK)/logs/views_slow.log)
	VIEW_CORNER=TT $(call layout,flow/tl1_bank/views.tcl,$(BANK)/logs/views_typical.log)
	VIEW_CORNER=FF $(call layout,flow/tl1_bank/views.tcl,$(BANK)/logs/views_fast.log)

$(BANK_VIEWS): $(BANK)/views/tl1_bank.lef

bank-views: $(BANK)/views/tl1_bank.lef

# CONTINUOUS INTEGRATION
# The stages stop on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin; the script holds the
# placement to the floorplan and scan targets.
ci-flow: $(BANK)/03_gpl.odb
	scripts/check_layout.py --def $(BANK)/03_gpl.def --stage global $(BANK_TARGETS)

# EQUIVALENCE
$(STAMPS)/equivalence-bank.sum: $(BANK)/03_gpl.odb $(SYNTH_DIR)/tl1_bank.v $(BANK_RTL) $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BUILD)/equivalence/tl1_bank.pass: $(STAMPS)/equivalence-bank.sum
	@mkdir -p $(@D)
	@rm -f $@
	$(call equivalence,tl1_bank,$(BANK)/03_gpl.v,$(SYNTH_DIR)/tl1_bank.hints,$(BUILD)/equivalence/tl1_bank,$(KIT_LIBS),$(BANK_RTL),$(BUILD)/equivalence/tl1_bank.log)
	@tail -1 $(BUILD)/equivalence/tl1_bank.log
	@cp $(STAMPS)/equivalence-bank.sum $@

equiv-bank: $(BUILD)/equivalence/tl1_bank.pass

# SIGN-OFF BEFORE ROUTING
early-bank: $(BANK)/04_place.odb
	signoff run signoff/tl1_bank.toml --early $(BANK)/04_place.def --out $(BUILD)/signoff-early-bank

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR)/tl1_bank.* $(BANK) $(BUILD)/equivalence $(BUILD)/signoff-early-bank

FORCE:

# RAM LIBERTY FOR SIGN-OFF
# Run-time copies without internal power and leakage, so that the RAMs'
# specified power is counted once.
RAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_64x256.lib fakeregfile_128x64.lib)
RAM_POWER_LIBS := $(addprefix $(BUILD)/power/,$(notdir $(RAM_LIBS)))
.PHONY: ram-libs
ram-libs: $(RAM_POWER_LIBS)

$(RAM_POWER_LIBS) &: power/strip_ram_power.py $(RAM_LIBS)
	python3 power/strip_ram_power.py $(BUILD)/power $(RAM_LIBS)

# TOP LEVEL
include flow/erne_tl1/top.mk

# OWN CHECKS BESIDE SIGN-OFF
include checks.mk

# CONTINUOUS INTEGRATION RUN
.PHONY: ci
ci:
	scripts/ci.sh

# CLOCK TREE, ROUTING AND HAND-OFF OF THE BANK
# From the tree on, the stages time the slow and fast corners together, and
# each runs on four threads.
BANK_LATE_FLOW := flow/tl1_bank/corners.tcl flow/tl1_bank/reports.tcl
$(eval $(call bank_stage,05_cts,clock,$(BANK)/04_place.odb))
$(eval $(call bank_stage,06_route,route,$(BANK)/05_cts.odb))
$(eval $(call bank_stage,07_eco,eco,$(BANK)/06_route.odb))
$(foreach stage,05_cts 06_route 07_eco,$(eval $(STAMPS)/tl1_bank.$(stage).sum: $(BANK_LATE_FLOW)))
$(foreach stage,05_cts 06_route 07_eco,$(eval $(BANK)/$(stage).odb: private PNR_THREADS := 4))

# A route whose overflow can't be read is no result.
$(BANK)/06_route.odb: private stage_after = @$(call route_overflow,$(BANK)/logs/06_route.log,$(BANK)/reports/06_route.overflow) \
  || { rm -f $@; exit 1; }

.PHONY: cts-bank route-bank eco-bank gds-bank final-bank final-views-bank bank-image signoff-bank
cts-bank: $(BANK)/05_cts.odb
route-bank: $(BANK)/06_route.odb
eco-bank: $(BANK)/07_eco.odb

# The database of the last stage is the final one.
$(BANK)/final.def: $(BANK)/07_eco.odb
	cp $(BANK)/07_eco.def $@

$(BANK)/final.v: $(BANK)/07_eco.odb
	cp $(BANK)/07_eco.v $@

# GDS
# The RAMs are abstracts in the kit, without a layout, so their cells stay
# empty in the GDS.
KIT_LEFS := $(shell tclsh scripts/kit_files.tcl lefs)
KIT_CELL_GDS := $(patsubst %_1x_220121a.lef,%_220121a.gds,$(subst /lef/,/gds/,$(filter %_1x_220121a.lef,$(KIT_LEFS))))
KIT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(BANK)/final.gds: $(BANK)/final.def flow/tl1_bank/gds.py
	klayout -zz -rd def_file=$< -rd out_file=$@ -rd tech=$(KIT_LAYERS) -rd lefs="$(KIT_LEFS)" \
	  -rd layouts="$(KIT_CELL_GDS)" -rd allow_empty='fake(ram|regfile).*' -r flow/tl1_bank/gds.py \
	  > $(BANK)/logs/gds.log 2>&1 || { tail -5 $(BANK)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BANK)/logs/gds.log

gds-bank: $(BANK)/final.gds
final-bank: $(BANK)/final.def $(BANK)/final.gds $(BANK)/final.v

# VIEWS OF THE ROUTED BANK
# LEF, Liberty for each corner and SPEF, one corner a session.
$(STAMPS)/tl1_bank.views_07_eco.sum: $(BANK)/07_eco.odb flow/tl1_bank/views.tcl $(BANK_FLOW) $(TOOLS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

$(BANK)/views_07_eco/tl1_bank.lef: private PNR_THREADS := 4
$(BANK)/views_07_eco/tl1_bank.lef: $(STAMPS)/tl1_bank.views_07_eco.sum
	@mkdir -p $(BANK)/logs
	VIEW_STAGE=07_eco VIEW_CORNER=SS $(call layout,flow/tl1_bank/views.tcl,$(BANK)/logs/views_07_eco_slow.log)
	VIEW_STAGE=07_eco VIEW_CORNER=TT $(call layout,flow/tl1_bank/views.tcl,$(BANK)/logs/views_07_eco_typical.log)
	VIEW_STAGE=07_eco VIEW_CORNER=FF $(call layout,flow/tl1_bank/views.tcl,$(BANK)/logs/views_07_eco_fast.log)

BANK_ROUTED_VIEWS := $(addprefix $(BANK)/views_07_eco/tl1_bank_,slow.lib typical.lib fast.lib slow.insertion fast.insertion)
$(BANK_ROUTED_VIEWS): $(BANK)/views_07_eco/tl1_bank.lef

final-views-bank: $(BANK)/views_07_eco/tl1_bank.lef

# PICTURE
# Drawn by OpenROAD from the final DEF, without a display.
$(BANK)/reports/bank_routed.png: $(BANK)/final.def flow/tl1_bank/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit flow/tl1_bank/image.tcl \
	  > $(BANK)/logs/image.log 2>&1 || { tail -20 $(BANK)/logs/image.log; exit 1; }

bank-image: $(BANK)/reports/bank_routed.png

all: final-bank final-views-bank bank-image

# SIGN-OFF OF THE BANK
# SIGNOFF_FLAGS takes --record or --release for the runs that count.
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS :=
signoff-bank: final-bank ram-libs
	signoff run signoff/tl1_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tl1_bank

.PHONY: signoff-bank-1100 signoff-top-1100
signoff-bank-1100: final-bank ram-libs check-grade-designs
	signoff run signoff/tl1_bank_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tl1_bank_1100

# The 1.1 GHz top takes its partition from the partition's 1.1 GHz run.
signoff-top-1100: final-top $(TOP)/power_sources.toml check-grade-designs
	@test -f $(BUILD)/signoff/tl1_bank_1100/report.json || \
	  { echo "signoff-top-1100: run the partition's 1.1 GHz sign-off first (make signoff-bank-1100)"; exit 1; }
	signoff run signoff/erne_tl1_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/erne_tl1_1100

# GRADE DESIGN DESCRIPTIONS
# Each grade's description is the 1.0 GHz one with its clocks scaled to the
# grade's period.
GRADE_DESIGNS := designs/tl1_bank_1100.json:designs/tl1_bank.json designs/erne_tl1_1100.json:design.json
.PHONY: grade-designs check-grade-designs

# $(call grade_design,MORE OPTIONS), for the FILE:BASE pair in the shell's $pair
grade_design = scripts/grade_design.py --base $${pair\#\#*:} --out $${pair%%:*} $(1) \
  --period-ns $$(awk 'BEGIN { print $(GRADE_PERIOD_1100) / 1000 }')

grade-designs:
	@for pair in $(GRADE_DESIGNS); do $(call grade_design,) || exit 1; done

# Sign-off at 1.1 GHz runs the bench and the workload from these files, so a
# stale one stops the grade's sign-off targets.
check-grade-designs:
	@failed=0; for pair in $(GRADE_DESIGNS); do $(call grade_design,--check) || failed=1; done; \
	  if [ $$failed -eq 0 ]; then echo "CHECK PASSED"; else echo "CHECK FAILED"; exit 1; fi

# PICTURES FOR THE RUN RECORDS
# Reduced copies of the layout pictures, committed under runs/.
.PHONY: pictures
pictures: runs/top_routed.png runs/bank_routed.png runs/top_trunk.png

runs/top_routed.png: $(TOP)/reports/top_routed.png
	convert $< -resize 900x -colors 64 $@

runs/top_trunk.png: $(TOP)/reports/top_trunk.png
	convert $< -resize 900x -colors 64 $@

runs/bank_routed.png: $(BANK)/reports/bank_routed.png
	convert $< -resize 600x -colors 64 $@

# WHOLE SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each, and
# the own checks on the final layouts.
.PHONY: signoff
signoff: ram-libs
	scripts/signoff_all.sh

# IR MAPS
# The static drop of each rail from each level's sign-off run, drawn from its
# voltage tables at the supply of that analysis (0.7 V, TT). A map is named
# ir_LEVEL_RAIL for the 1.0 GHz part and ir_LEVEL_GRADE_RAIL for another
# grade, after that grade's runs.
IR_VOLTS := 0.7
ir_words = $(subst _, ,$*)
ir_grade = $(if $(word 3,$(ir_words)),$(word 2,$(ir_words)),1000)
runs/ir_%.png: FORCE
	@level=$(word 1,$(ir_words)); grade=$(ir_grade); rail=$(lastword $(ir_words)); \
	case " $(GRADES) " in *" $$grade "*) ;; *) echo "ir map: no grade $$grade"; exit 1 ;; esac; \
	case $$level in bank) name=tl1_bank ;; top) name=erne_tl1 ;; *) echo "ir map: no level $$level"; exit 1 ;; esac; \
	run=$${name}$(GRADE_SUFFIX_$(ir_grade)); \
	scripts/ir_map.py --voltage $(BUILD)/signoff/$$run/ir/$$rail.voltage.csv --rail $$rail --volts $(IR_VOLTS) \
	  --bin 0.5 --def $(BUILD)/$$name/final.def --title $$run --out $@

.PHONY: ir-maps
ir-maps: $(foreach grade,$(GRADES),$(foreach level,bank top,$(foreach rail,VDD VSS,\
  runs/ir_$(level)$(GRADE_SUFFIX_$(grade))_$(rail).png)))
