#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/acq}
rtl=${RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources=(
  "$rtl"/brx_acq.sv
  "$rtl"/brx_acq_sequencer.sv
  "$rtl"/brx_acq_pipe.sv
  "$rtl"/brx_acq_rotator.sv
  "$rtl"/brx_acq_phasor.sv
  "$rtl"/brx_acq_sine_rom.sv
  "$rtl"/brx_acq_peak.sv
  "$rtl"/brx_sram_sp.sv
  "$rtl"/brx_sram_tp.sv
  "$rtl"/brx_clock_gate.sv
  "$root"/tests/unit/cell_models.sv
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  "$root"/tests/unit/acq/tb_acq.sv
)

# one model run and one build for each pipe count, shared by the runs below
compile() {
  local pipes=$1
  local work="$build/pipes$pipes"
  mkdir -p "$work"
  python3 "$root"/tests/unit/acq/make_vectors.py "$work/vectors" "$pipes" > "$work/model.log" 2>&1 \
    || { cat "$work/model.log"; return 1; }
  verilator --binary --timing -j 2 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    --top-module tb_acq -GPIPES="$pipes" \
    --Mdir "$work/obj" -o sim "${sources[@]}" > "$work/build.log" 2>&1 || { cat "$work/build.log"; return 1; }
}

simulate() {
  local pipes=$1 name=$2
  shift 2
  mkdir -p "$build/$name"
  "$build/pipes$pipes/obj/sim" "$@" > "$build/$name/sim.log" 2>&1 || true
  cat "$build/$name/sim.log"
}

status=0
for pipes in 1 2 3; do
  compile "$pipes" || status=1
done
echo "== model results"
cat "$build/pipes2/model.log"

for pipes in 1 2 3; do
  # one pipe misses 48 frames of 1,536 cycles, so its frames are stretched
  period=1536
  if [ "$pipes" = 1 ]; then period=2200; fi
  echo "== PIPES=$pipes, frame period $period"
  simulate "$pipes" "run$pipes" +vectors="$build/pipes$pipes/vectors" +frame_period="$period"
  grep -q '^PASS$' "$build/run$pipes/sim.log" || status=1
done

# a wrong input must add mismatches to those of the plain PIPES=2 run
mismatches() {
  grep -c '^MISMATCH' "$build/$1/sim.log"
}

echo "== PIPES=2 with the rate step off by one, must fail"
simulate 2 corrupt +vectors="$build/pipes2/vectors" +corrupt=1
if [ "$(mismatches corrupt)" -gt "$(mismatches run2)" ] && ! grep -q '^PASS$' "$build/corrupt/sim.log"; then
  echo "wrong input detected"
else
  echo "FAIL the wrong rate step was not detected"
  status=1
fi

echo "== PIPES=2 with the expected reject bit of reject_equal inverted, must fail"
flipped="$build/flip/vectors"
mkdir -p "$flipped"
cp "$build/pipes2/vectors"/* "$flipped"/
line=$(grep -n -x reject_equal "$flipped/names.txt" | cut -d: -f1)
flipped_case=$((line - 1))
if [ -n "$line" ]; then
  # expected.txt has the case count on its first line
  awk -v line=$((line + 1)) 'NR == line { $6 = 1 - $6 } { print }' "$build/pipes2/vectors/expected.txt" \
    > "$flipped/expected.txt"
  simulate 2 flip +vectors="$flipped"
fi
if [ -n "$line" ] && grep -q "^MISMATCH case $flipped_case:" "$build/flip/sim.log" \
    && ! grep -q "^MISMATCH case $flipped_case:" "$build/run2/sim.log" && ! grep -q '^PASS$' "$build/flip/sim.log"; then
  echo "wrong reject bit detected"
else
  echo "FAIL the wrong reject bit was not detected"
  status=1
fi

echo "== PIPES=1 at the nominal frame period, the deadline assertion must fire"
simulate 1 deadline +vectors="$build/pipes1/vectors" +frame_period=1536
if grep -q 'grid not finished' "$build/deadline/sim.log"; then
  echo "deadline assertion seen"
else
  echo "FAIL the deadline assertion did not fire"
  status=1
fi

exit $status
