#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/xprop}
netlist=${1:-}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "RESULT FAIL"
  exit 1
}

command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "ERROR iverilog not found"
[ -n "${PDK_ROOT:-}" ] || fail "ERROR PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "ERROR missing $file"
done

# memories from design.json, in their functional view
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
  || fail "ERROR cannot read design.json"
memories=""
for macro in $macros; do
  [ -f "$srams/$macro.v" ] || fail "ERROR missing $srams/$macro.v"
  memories="$memories $srams/$macro.v"
done

# design under test
# Icarus cannot parse parts of the RTL (assignment patterns with default), so
# the RTL is elaborated by the synthesis front end and written as Verilog
# without optimization. Its if and case statements become multiplexers,
# which pass X on more readily than the source statements would.
if [ -z "$netlist" ]; then
  name=rtl
  command -v yosys >/dev/null || fail "ERROR yosys not found"
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" "$root") || fail "ERROR cannot read design.json"
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json")
  libraries="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for macro in $macros; do
    libraries="$libraries $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  yosys -q -l "$build/rtl.yosys.log" -p "read_liberty -lib $libraries; read_slang --keep-hierarchy --top $top $files; bwmuxmap;
    write_verilog -noattr $build/rtl.v" > /dev/null 2>&1 || fail "ERROR elaboration failed (see $build/rtl.yosys.log)"
  design="$build/rtl.v"
else
  [ -f "$netlist" ] || fail "ERROR missing netlist $netlist"
  name=netlist
  python3 "$root/tests/xprop/delay_flops.py" "$cells/sg13g2_stdcell.v" "$netlist" \
    "$build/netlist.v" "$build/delayed_flops.v" || fail "ERROR cannot prepare $netlist"
  design="$build/netlist.v $build/delayed_flops.v"
fi
echo "xprop: $name ${netlist:-from design.json}"

# compile and run
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$build/$name.vvp" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $memories \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $design "$root/tests/xprop/xprop_tb.sv" > "$build/$name.compile.log" 2>&1
status=$?
grep -i 'error' "$build/$name.compile.log" | head -20
[ $status -eq 0 ] || fail "ERROR compilation failed (see $build/$name.compile.log)"

vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
status=$?
grep -v 'finish called' "$build/$name.log"
[ $status -eq 0 ] || fail "ERROR simulation exited with $status"
result=$(grep '^RESULT ' "$build/$name.log" | tail -n 1)
[ "$result" = "RESULT PASS" ] && exit 0
[ -n "$result" ] || echo "RESULT FAIL"
exit 1
