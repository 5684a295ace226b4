#!/bin/sh
# Runs every CI step, keeps going after a failure, and ends with a count.
set -u
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures="$failures $name"
    verdict=FAIL
  fi
  tail -4 "$out/$name.log"
  echo "=== $name: $verdict in $(( $(date +%s) - start )) s"
}

# RUN-TIME RAM LIBERTY THAT THE SIGN-OFF CONFIGURATIONS NAME
step ram-libs make ram-libs

# THE SPEED GRADES' DESIGN DESCRIPTIONS, WRITTEN FROM THE 1.0 GHZ ONES
step grade-designs make check-grade-designs

# FUNCTION AND COVERAGE OF THE PARTITION
step bank-function signoff run signoff/tl1_bank.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/bank-function"

# BANK FLOW THROUGH GLOBAL PLACEMENT, FLOORPLAN AND SCAN TARGETS
step bank-flow make ci-flow
step bank-equivalence make equiv-bank
step bank-early signoff run signoff/tl1_bank.toml --early build/tl1_bank/03_gpl.def --out "$out/bank-early"
step bank-early-1100 signoff run signoff/tl1_bank_1100.toml --early build/tl1_bank/03_gpl.def --out "$out/bank-early-1100"

# ROUTED PARTITION: ITS NETLIST IS THE TOP'S MODEL OF IT, ITS VIEWS TIME THE TOP
step bank-final make final-bank final-views-bank

# FUNCTION, COVERAGE AND PLANTED FAULTS OF THE TOP
step top-function signoff run signoff/erne_tl1.toml --only lock,design,bench,coverage,mutants,faults -j 6 --out "$out/top-function"

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
step top-synthesis make synth-top
step top-early signoff run signoff/erne_tl1.toml --early build/synth/erne_tl1.v --out "$out/top-early"
step top-early-1100 signoff run signoff/erne_tl1_1100.toml --early build/synth/erne_tl1.v --out "$out/top-early-1100"

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
