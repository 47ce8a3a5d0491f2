#!/usr/bin/env bash
# Channelizer unit testbench against the model, bit for bit.
# Set BUILD_DIR to place the vectors and the simulator elsewhere.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/chan}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

python3 "$root/scripts/gen_chan_coefficients.py" --check

verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_chan --Mdir "$build/obj" -o tb_chan \
  "$root/tests/unit/cell_models.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$root/rtl/brx_sram_sp.sv" "$root/rtl/brx_sram_tp.sv" "$root/rtl/brx_clock_gate.sv" \
  "$root/rtl/brx_chan_coefficients.sv" "$root/rtl/brx_chan_twiddles.sv" \
  "$root/rtl/brx_chan_cic.sv" "$root/rtl/brx_chan_bank.sv" "$root/rtl/brx_chan_fft.sv" \
  "$root/rtl/brx_chan.sv" "$here/tb_chan.sv" > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log"; exit 1; }

status=0

run() {
  local name="$1"
  shift
  python3 "$here/vectors.py" "$build/$name" "$@"
  "$build/obj/tb_chan" +stimulus="$build/$name/stimulus.hex" +expected="$build/$name/expected.hex" \
    > "$build/$name/sim.log" 2>&1 || true
  grep -E "^(MISMATCH|ERROR|FIGURE|PASS|FAIL)|Error|Assertion" "$build/$name/sim.log" | head -20
}

# drift both ways against core_clk, falls just after a frame's last group,
# and quick realignments late in a frame
for case in "plus 100 1" "minus -100 2" "last_group 100 5 --after-last-group" \
    "quick_realign -100 6 --quick-realign"; do
  set -- $case
  run "$@"
  if ! grep -q "^PASS" "$build/$1/sim.log" || grep -qE "Error|Assertion failed" "$build/$1/sim.log"; then
    echo "chan $1: FAIL"
    status=1
  else
    echo "chan $1: pass"
  fi
done

# the comparison must catch a model that is off by one twiddle LSB
run wrong 100 1 --wrong-constant
if grep -q "^MISMATCH" "$build/wrong/sim.log" && grep -q "^FAIL" "$build/wrong/sim.log"; then
  echo "chan wrong-constant: mismatch seen, as required"
else
  echo "chan wrong-constant: FAIL, the wrong model was not caught"
  status=1
fi

# the RTL must flag frames that come faster than it can process them,
# and a frame start that arrives during the clear after reset
run fast 320000 3
if grep -q "frame ended while the previous frame was in process" "$build/fast/sim.log"; then
  echo "chan fast-frames: assertion seen, as required"
else
  echo "chan fast-frames: FAIL, no assertion"
  status=1
fi

run early 100 4 --early-start
if grep -q "frame start skipped during the clear" "$build/early/sim.log"; then
  echo "chan early-start: assertion seen, as required"
else
  echo "chan early-start: FAIL, no assertion"
  status=1
fi

exit $status
