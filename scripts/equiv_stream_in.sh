#!/bin/bash
set -euo pipefail

release=${ECO_SRC:-build/eco/src}/rtl
patch_file=patches/grade125/0003-stream-in-late-select.patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$release/neiva_demod.sv" ] || { echo "EQUIV FAIL: no release sources in $release (make eco-src)"; exit 1; }
mkdir -p "$work/release" "$work/patched" "$work/stub"
cp -r "$release" "$work/release/"
cp -r "$release" "$work/patched/"
patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work/patched" < "$patch_file" > "$work/patch.log" 2>&1 \
  || { cat "$work/patch.log"; echo "EQUIV FAIL: $patch_file does not apply to $release"; exit 1; }

# A module and a sed script change the patched copy before the proof, to show that a wrong rewrite fails.
module=${1:-}
mutation=${2:-}
if [ -n "$module" ]; then
  cp "$work/patched/rtl/$module.sv" "$work/unchanged.sv"
  sed -i -e "$mutation" "$work/patched/rtl/$module.sv"
  if cmp -s "$work/unchanged.sv" "$work/patched/rtl/$module.sv"; then
    echo "EQUIV ERROR: the mutation changed nothing in $module" >&2
    exit 2
  fi
fi

# The partitions, both top SRAMs and the clock gate are black boxes, declared by their port lists. After the
# undriven bits of the register files (a read past the last word) are tied to 0, as synthesis ties them, the
# black-box instances are removed and the nets that they drove become inputs of both designs. A net left undriven
# by a black box reads as a constant to equiv_simple and hides every path behind it.
black_boxes=(demod_part sram_1p_256x48 sram_2p_256x32 clock_gate)
for box in "${black_boxes[@]}"; do
  { sed -n '1,/^);/p' "$release/$box.sv"; echo endmodule; } > "$work/stub/$box.sv"
done
top_files=(demod_consts_pkg neiva_demod axis_in axis_out dispatch cand_queue soft_collect ring_node ring_access
           settings_transfer status_transfer sync_2ff reset_sync)

read_top() {
  local files=()
  for file in "${top_files[@]}"; do files+=("$1/$file.sv"); done
  for box in "${black_boxes[@]}"; do files+=("$work/stub/$box.sv"); done
  local boxes=()
  local cells=()
  for box in "${black_boxes[@]}"; do boxes+=(--blackboxed-module "$box"); cells+=("t:$box"); done
  echo "read_slang --ignore-assertions --top neiva_demod ${boxes[*]} ${files[*]}; hierarchy -top neiva_demod;" \
    "proc; flatten; memory_map; opt_clean; tee -q -o $work/$2.registers select -list t:\$*dff* %x:+[Q] w:* %i;" \
    "setundef -undriven -zero; delete ${cells[*]}; setundef -undriven -expose; async2sync; rename neiva_demod $2; design -stash $2;"
}

yosys -q -l "$work/equiv.log" -p "\
  $(read_top "$work/release/rtl" release) \
  $(read_top "$work/patched/rtl" patched) \
  design -copy-from release -as release release; design -copy-from patched -as patched patched; \
  equiv_make release patched equiv; hierarchy -top equiv; \
  equiv_simple -seq 2; equiv_induct; equiv_status -assert\
" > /dev/null 2>&1 || {
  grep -E 'Found [0-9]+ unproven|ERROR' "$work/equiv.log" | head -5
  echo "EQUIV FAIL: neiva_demod with $patch_file against $release"
  exit 1
}

# Equal next-state functions are proved for the registers that both designs name alike, so both must have the same.
grep -v '\$' "$work/release.registers" | sort > "$work/release.list"
grep -v '\$' "$work/patched.registers" | sort > "$work/patched.list"
if ! cmp -s "$work/release.list" "$work/patched.list"; then
  diff "$work/release.list" "$work/patched.list" | head -10
  echo "EQUIV FAIL: the registers differ"
  exit 1
fi
grep -E 'Found [0-9]+ \$equiv cells' "$work/equiv.log" | tail -1
echo "registers: $(wc -l < "$work/release.list") in each"
echo "EQUIV PASS: neiva_demod with $patch_file against $release"
