#!/bin/sh
# Runs one flow step again from a copy of saved results, in a work folder of
# its own, so that its output database can be compared with another run's.
# usage: sh scripts/repeat_step.sh WORK STEP INPUT_FOLDER [make arguments]
# example: PAD=... setarch -R sh scripts/repeat_step.sh /tmp/dp1 3_5_place_dp saved/ NUM_CORES=4
set -eu
work=$1
step=$2
inputs=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work/results/ihp-sg13g2/brx/base"
cp "$inputs"/* "$work/results/ihp-sg13g2/brx/base/"
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" \
  VERILOG_FILES="$(for file in $rtl; do printf '%s ' "$root/$file"; done)" "$@" "do-$step" > "$work.log" 2>&1
md5sum "$work/results/ihp-sg13g2/brx/base/$step.odb"
