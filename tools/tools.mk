# SYNTHESIS
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,TOP,OUT_DIR,SDC,RTL,LOG)
synthesize = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(SYNTH_THREADS) $(4) > $(5) 2>&1 \
  || { tail -20 $(5); exit 1; }
# $(call synthesis_summary,LOG): the line with the cell count
synthesis_summary = grep -E 'FLOW-040' $(1)

# PLACE AND ROUTE
PNR_THREADS := 8
PNR_HOOKS := tools/hooks
# $(call layout,SCRIPT,LOG), with VAR=value words in front if needed
layout = FLOW_HOOKS=$(PNR_HOOKS) laypnr -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { grep -E 'ERROR|Error' $(2) | tail -20; exit 1; }

# $(call route_overflow,LOG,REPORT): the overflow of each global route in a
# stage's log, from the router's congestion tables; fails if there is none.
route_overflow = tools/route_overflow.py $(1) $(2)

# EQUIVALENCE
EQCHECK_THREADS := 8
# $(call equivalence,TOP,NETLIST,HINTS,WORK,LIBS,RTL,LOG)
equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(EQCHECK_THREADS) $(5) -- $(6) > $(7) 2>&1 \
  || { tail -20 $(7); exit 1; }

# SIMULATION
SIM := poppy
# $(call bench_simulate,FILE_LIST,TOP,PLUSARGS): one four-state run of the testbench
bench_simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads 3 $(3)
# $(call bench_dump,FILE_LIST,TOP,PLUSARGS,VCD): the same run, with every signal
# of the design written to VCD
bench_dump = $(call bench_simulate,$(1),$(2),$(3)) -vcd $(4)
# The simulator's own closing lines, which a run's verdict skips
SIM_LOG_LINES := -e '^poppy: '

# Steps are redone when a tool changes too.
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) tools/eqcheck.sh $(wildcard $(PNR_HOOKS)/*.tcl)
tool_versions = { gatesyn --version; laypnr --version; eqcheck --version; poppy --version; }
