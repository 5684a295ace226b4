#!/bin/sh
# Rebuilds every level to GDS, signs each off and runs the own checks.
# Every step runs whatever failed before it; the exit code counts them all.
set -u
failed=""

# The 1.1 GHz top reads the partition's 1.1 GHz run, and the own checks
# read the runs of both grades.
make signoff-bank || failed="$failed signoff-bank"
make signoff-bank-1100 || failed="$failed signoff-bank-1100"
make signoff-top || failed="$failed signoff-top"
make signoff-top-1100 || failed="$failed signoff-top-1100"
make -k checks CHECK_STAGE=final || failed="$failed checks"

if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: every level signed off at both grades and every own check passed"
