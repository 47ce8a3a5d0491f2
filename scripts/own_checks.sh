#!/bin/sh
# The project's own checks on the signed-off layout, one result line each.
# usage: sh scripts/own_checks.sh [BUILD [VARIANT [PARASITICS]]]
set -u
cd "$(dirname "$0")/.."
build=$(cd "${1:-build}" && pwd)
variant=${2:-eco_mend}
results=$build/orfs/results/ihp-sg13g2/brx/$variant
odb=$results/6_final.odb
netlist=$results/6_final.v
parasitics=${3:-$build/views_parasitics/parasitics}
logs=$build/own_checks_$variant
rm -rf "$logs"
mkdir -p "$logs"
failures=0

# a check passes only on exit status 0 with its own RESULT PASS line
check() {
  name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1 && grep -q "RESULT PASS" "$logs/$name.log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $logs/$name.log)"
    failures=$((failures + 1))
  fi
}

extracted() {
  script=$1
  corner=$2
  spef=$(ls "$parasitics"/${corner}_*.spef 2>/dev/null | head -1)
  if [ -z "$spef" ]; then
    echo "no $corner SPEF in $parasitics"
    return 1
  fi
  BRX_ODB=$odb BRX_SDC=flow/brx_func.sdc BRX_CORNER=$corner BRX_SPEF=$spef \
    openroad -exit -no_init -no_splash -threads 1 "$script"
}

# these two give their verdict by exit status alone
floorplan() {
  BRX_ODB=$odb openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl || return 1
  echo "RESULT PASS"
}

lane_unit() {
  BUILD="$logs/lane" bash tests/unit/lane/run.sh || return 1
  echo "RESULT PASS"
}

for corner in slow fast; do
  check gray_buses_$corner extracted scripts/report_gray_buses.tcl $corner
  check clock_trees_$corner extracted scripts/report_clock_trees.tcl $corner
done
check utilization env BRX_ODB="$odb" openroad -exit -no_init -no_splash -threads 1 scripts/report_utilization.tcl
check floorplan floorplan
check scan_shift env BUILD="$logs/scan" sh tests/scan/run.sh "$netlist"
check four_state env BUILD="$logs/xprop" sh tests/xprop/run.sh "$netlist"
check deskew_latency lane_unit

if [ $failures -ne 0 ]; then
  echo "own checks: $failures failed"
  exit 1
fi
echo "own checks: all passed"
