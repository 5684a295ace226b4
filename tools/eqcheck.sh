#!/bin/sh
# tools/eqcheck.sh TOP NETLIST HINTS WORK THREADS LIB... -- RTL...
# Proves a layout netlist with stitched scan chains equal to the RTL with
# scan_en held at 0. The scan outputs are taken off both sides, since the RTL
# ties them low. eqcheck refuses links and inputs in its working folder, so the
# job runs in the real folder with its inputs one folder below.
set -eu
top=$1 netlist=$2 hints=$3 work=$4 threads=$5
shift 5
libs=""
while [ "$1" != "--" ]; do libs="$libs $1"; shift; done
shift

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$top" $lib_args --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
cp -r "$(realpath "$hints")" "$work/in/hints"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then golden_x=dont_care; fi
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
