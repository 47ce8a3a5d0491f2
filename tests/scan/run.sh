#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/scan}
netlist=${1:-$root/build/orfs/results/ihp-sg13g2/brx/base/6_final.v}
chains=$(dirname "$netlist")/scan_chains.txt
simulator=${SIMULATOR:-verilator}
seed=${SEED:-1}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "RESULT FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "ERROR PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "ERROR missing $file"
done
[ -f "$netlist" ] || fail "ERROR missing netlist $netlist"
[ -f "$chains" ] || fail "ERROR missing $chains"
echo "scan: $netlist with $simulator"

# chains traced in the netlist against the flow's list
# a disagreement is reported at the end, after the shift with the traced lengths
rm -f "$build/lengths.txt"
python3 "$root/tests/scan/chains.py" "$cells/verilog/sg13g2_stdcell.v" "$netlist" "$chains" "$build/lengths.txt"
trace_status=$?
[ $trace_status -eq 0 ] || [ $trace_status -eq 3 ] || fail "ERROR cannot trace the chains of $netlist against $chains"

macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
  || fail "ERROR cannot read design.json"
memories=""
for macro in $macros; do
  [ -f "$srams/$macro.v" ] || fail "ERROR missing $srams/$macro.v"
  memories="$memories $srams/$macro.v"
done
memories="$memories $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# compile and shift
# Verilator is the default, because Icarus takes about 18 minutes for the
# full design. SIMULATOR=icarus runs the same bench with four-state values.
case $simulator in
  verilator)
    command -v verilator >/dev/null || fail "ERROR verilator not found"
    python3 "$root/tests/scan/liberty_models.py" "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$netlist" \
      "$build/cells.v" || fail "ERROR cannot write cell models for $netlist"
    rm -rf "$build/verilator"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --x-initial unique --x-assign unique --top-module scan_tb -Mdir "$build/verilator" \
      "$build/cells.v" $memories "$netlist" "$root/tests/scan/scan_tb.sv" > "$build/compile.log" 2>&1 \
      || { grep '%Error' "$build/compile.log" | head -20; fail "ERROR compilation failed (see $build/compile.log)"; }
    # shellcheck disable=SC2046
    "$build/verilator/Vscan_tb" $(cat "$build/lengths.txt") +seed="$seed" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/scan.log" 2>&1
    status=$?
    ;;
  icarus)
    command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "ERROR iverilog not found"
    python3 "$root/tests/xprop/delay_flops.py" "$cells/verilog/sg13g2_stdcell.v" "$netlist" \
      "$build/netlist.v" "$build/delayed_flops.v" || fail "ERROR cannot prepare $netlist"
    # shellcheck disable=SC2086
    iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$build/scan.vvp" \
      "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" $memories \
      "$build/netlist.v" "$build/delayed_flops.v" "$root/tests/scan/scan_tb.sv" > "$build/compile.log" 2>&1 \
      || { grep -i 'error' "$build/compile.log" | head -20; fail "ERROR compilation failed (see $build/compile.log)"; }
    # shellcheck disable=SC2046
    vvp -n "$build/scan.vvp" $(cat "$build/lengths.txt") +seed="$seed" > "$build/scan.log" 2>&1
    status=$?
    ;;
  *)
    fail "ERROR unknown simulator $simulator"
    ;;
esac

grep -v 'finish\|^- \|^RESULT ' "$build/scan.log"
[ $status -eq 0 ] || fail "ERROR simulation exited with $status"
result=$(grep '^RESULT ' "$build/scan.log" | tail -n 1)
[ -n "$result" ] || fail "ERROR no result in $build/scan.log"
[ $trace_status -eq 0 ] || fail "FAIL the traced chains disagree with $chains"
echo "$result"
[ "$result" = "RESULT PASS" ]
