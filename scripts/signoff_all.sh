#!/bin/sh
# Rebuilds every level to GDS, signs each off and runs the own checks.
# Every step runs whatever failed before it; the exit code counts them all.
set -u
failed=""

make signoff-bank || failed="$failed signoff-bank"
make signoff-top || failed="$failed signoff-top"
make -k checks CHECK_STAGE=final || failed="$failed checks"

if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: every level signed off and every own check passed"
