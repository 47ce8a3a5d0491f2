#!/bin/sh
# usage: sh tests/floorplan/run.sh [PLACED_ODB]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/floorplan_check}
odb=${1:-$root/build/orfs/results/ihp-sg13g2/brx/base/3_place.odb}
mkdir -p "$build"
cd "$root"

fail() {
  echo "$1"
  echo "RESULT FAIL"
  exit 1
}

command -v openroad >/dev/null || fail "ERROR openroad not found"
[ -f "$odb" ] || fail "ERROR missing database $odb"

# check run on one input, with its exit status and its FAIL lines kept
run_check() {
  name=$1
  shift
  env "$@" openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl > "$build/$name.log" 2>&1
  echo $? > "$build/$name.status"
  grep '^FAIL' "$build/$name.log" > "$build/$name.fails"
}

# bad inputs
# a copy of the database with one scan flop put back to its plain twin, and
# a copy of the flow scripts that sets seven chains in both places
rm -f "$build/plain_flop.odb"
env BRX_ODB="$odb" BRX_OUT="$build/plain_flop.odb" openroad -exit -no_init -no_splash -threads 1 \
  tests/floorplan/plain_flop.tcl > "$build/plain_flop_edit.log" 2>&1
[ -f "$build/plain_flop.odb" ] || fail "ERROR cannot write the database with a plain flop (see $build/plain_flop_edit.log)"
flop=$(sed -n 's/^plain flop: \([^ ]*\) .*/\1/p' "$build/plain_flop_edit.log")
[ -n "$flop" ] || fail "ERROR no plain flop named in $build/plain_flop_edit.log"

rm -rf "$build/flow_seven"
cp -r flow "$build/flow_seven"
sed -i 's/-max_chains 8 /-max_chains 7 /' "$build/flow_seven/scan.tcl"
sed -i 's/^set chains 8$/set chains 7/' "$build/flow_seven/cts_scan.tcl"
grep -q -- '-max_chains 7 ' "$build/flow_seven/scan.tcl" && grep -q '^set chains 7$' "$build/flow_seven/cts_scan.tcl" \
  || fail "ERROR cannot set seven chains in the copy of the flow scripts"

# the good database and the two bad inputs, two at a time
run_check good BRX_ODB="$odb" &
run_check seven_chains BRX_ODB="$odb" BRX_FLOW="$build/flow_seven"
wait
run_check plain_flop BRX_ODB="$build/plain_flop.odb"

# the good input passes, and each bad one fails on its own line alone
misses=0
expect() {
  name=$1
  status=$2
  pattern=$3
  lines=$4
  if [ "$(cat "$build/$name.status")" = "$status" ] && [ "$(wc -l < "$build/$name.fails")" -eq "$lines" ] \
    && { [ "$lines" -eq 0 ] || grep -q -F -- "$pattern" "$build/$name.fails"; }; then
    echo "pass  $name: exit status $status, $lines FAIL lines"
  else
    echo "FAIL  $name: exit status $(cat "$build/$name.status"), FAIL lines:"
    sed 's/^/      /' "$build/$name.fails"
    misses=$((misses + 1))
  fi
}
expect good 0 "" 0
expect seven_chains 1 "flow sets 7 chains at scan replacement ($build/flow_seven/scan.tcl) and stitches 7 ($build/flow_seven/cts_scan.tcl), against 8" 1
expect plain_flop 1 " and 1 plain flops ($flop)" 1

[ $misses -eq 0 ] || fail "$misses of the three inputs not judged as expected (logs in $build)"
echo "RESULT PASS"
