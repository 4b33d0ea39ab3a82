#!/bin/bash
# Proves an RTL module equivalent to its frozen copy (Yosys equiv_make, equiv_simple, equiv_induct).
# Usage: scripts/equiv_rtl.sh FROZEN_DIR MODULE [SED_SCRIPT]; FROZEN_DIR holds MODULE.sv as frozen, and SED_SCRIPT
# changes the current copy before the proof. CURRENT_DIR (default rtl) holds the current copy and the other modules.
set -euo pipefail

frozen_dir=$1
module=$2
mutation=${3:-}
current_dir=${CURRENT_DIR:-rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$frozen_dir/$module.sv" ] || { echo "EQUIV FAIL: no frozen copy $frozen_dir/$module.sv"; exit 1; }
sed -E "s/^module $module\b/module ${module}_frozen/" "$frozen_dir/$module.sv" > "$work/frozen.sv"
cp "$current_dir/$module.sv" "$work/current.sv"
if [ -n "$mutation" ]; then
  sed -i -e "$mutation" "$work/current.sv"
  if cmp -s "$current_dir/$module.sv" "$work/current.sv"; then
    echo "EQUIV ERROR: the mutation changed nothing in $module" >&2
    exit 2
  fi
fi

others=()
for file in "$current_dir"/*.sv; do
  [ "$file" = "$current_dir/$module.sv" ] || others+=("$file")
done

files="${others[*]} $work/frozen.sv $work/current.sv"
yosys -q -l "$work/equiv.log" -p "\
  read_slang --ignore-assertions --top ${module}_frozen $files; hierarchy -top ${module}_frozen; \
  proc; flatten; memory_map; opt_clean; async2sync; rename ${module}_frozen frozen; design -stash frozen; \
  read_slang --ignore-assertions --top $module $files; hierarchy -top $module; \
  proc; flatten; memory_map; opt_clean; async2sync; rename $module current; design -stash current; \
  design -copy-from frozen -as frozen frozen; design -copy-from current -as current current; \
  equiv_make frozen current equiv; hierarchy -top equiv; \
  equiv_simple -seq 2; equiv_induct; equiv_status -assert\
" > /dev/null 2>&1 || {
  grep -E 'Found [0-9]+ unproven|ERROR' "$work/equiv.log" | head -5
  echo "EQUIV FAIL: $module against $frozen_dir"
  exit 1
}
grep -E 'Found [0-9]+ \$equiv cells' "$work/equiv.log" | tail -1
echo "EQUIV PASS: $module against $frozen_dir"
