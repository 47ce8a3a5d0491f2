#!/bin/sh
# Demodulator and Viterbi decoder against the model, bit for bit.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/demod}
rtl=${RTL:-$root/rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL: python3 not found"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_demod -Mdir "$build/obj" -o tb_demod \
  "$here/tb_demod.sv" \
  "$rtl/brx_demod.sv" "$rtl/brx_demod_datapath.sv" "$rtl/brx_demod_multiplier.sv" \
  "$rtl/brx_demod_cordic.sv" "$rtl/brx_vit.sv" "$rtl/brx_vit_acs.sv" \
  "$rtl/brx_vit_store.sv" "$rtl/brx_vit_traceback.sv" "$rtl/brx_sram_sp.sv" \
  "$rtl/brx_clock_gate.sv" "$root/tests/unit/cell_models.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; echo "FAIL: build"; exit 1; }

status=0
for case in contexts interrupt lost after_tick; do
  python3 "$here/cases.py" "$case" "$build"
  "$build/obj/tb_demod" +stimulus="$build/$case.stim" +log="$build/$case.log" > "$build/$case.sim" 2>&1 \
    || { tail -5 "$build/$case.sim"; echo "FAIL: $case simulation"; status=1; continue; }
  if grep -q "Error\|Assertion" "$build/$case.sim"; then
    grep "Error\|Assertion" "$build/$case.sim" | head -5
    echo "FAIL: $case assertion"
    status=1
  fi
  python3 "$here/compare.py" "$build/$case.expect" "$build/$case.log" || { echo "FAIL: $case"; status=1; }
done

# the comparison must catch a result whose bin differs in one bit
python3 "$here/cases.py" contexts "$build" --wrong > /dev/null
"$build/obj/tb_demod" +stimulus="$build/contexts.stim" +log="$build/wrong.log" > "$build/wrong.sim" 2>&1 || true
if python3 "$here/compare.py" "$build/contexts.expect" "$build/wrong.log" > "$build/wrong.compare"; then
  echo "FAIL: a wrong bin went through the comparison"
  status=1
else
  echo "wrong input caught: $(head -1 "$build/wrong.compare")"
fi

[ "$status" -eq 0 ] && echo "PASS: demod" || echo "FAIL: demod"
exit "$status"
