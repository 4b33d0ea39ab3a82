#!/bin/bash
set -euo pipefail

log=$1
shift
build=${BUILD_DIR:-build}
work=$build/four_state
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

netlists=("$build/neiva_demod/1_synth.v" "$build/demod_part/1_synth.v")
macros=(RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
        RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
models=("$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do models+=("$srams/$macro.v"); done
for file in "${netlists[@]}" "${models[@]}" "$cells/sg13g2_stdcell.v" scripts/four_state.sv; do
  [ -s "$file" ] || { echo "FOUR STATE FAIL: missing file $file"; exit 1; }
done

# The flop primitives get 10 ps on their output. With none, a flop behind a clock gate can take a value that a flop
# on the ungated clock has already updated in the same time step.
sed -E 's/^(\s*)(ihp_dff\w*) \(/\1\2 #(0.01) (/' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'ihp_dff_r #(0.01)' "$work/sg13g2_stdcell.v" || { echo "FOUR STATE FAIL: flop models not delayed"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" scripts/four_state.sv "${netlists[@]}" \
  "$work/sg13g2_stdcell.v" "${models[@]}" > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; echo "FOUR STATE FAIL: iverilog stopped"; exit 1; }
vvp -n "$work/four_state.vvp" "$@" > "$log" 2>&1 || true
grep '^FOUR STATE' "$log" || true
! grep -q "FOUR STATE FAIL" "$log" && grep -qx "FOUR STATE PASS" "$log"
