#!/bin/bash
# Usage: settings_proof.sh WORK_DIR SOURCE pass|fail [data]
# Proves formal/settings_transfer.sby on SOURCE's settings_transfer. "pass" needs a proof of every property;
# "fail" needs a counterexample (with "data", of the copy's value alone). Anything else fails.
set -u
work=$1
source=$2
expect=$3
scope=${4:-all}
here=$(cd "$(dirname "$0")/.." && pwd)

[ -f "$source" ] || { echo "SETTINGS PROOF FAIL: no $source"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
cp "$here"/formal/settings_transfer.sby "$here"/formal/*.sv "$here"/formal/*.svh "$work"/

# VARIANT
{
  if grep -q 'input  logic             test_mode' "$source"; then
    echo '`define SETTINGS_TEST_MODE_PORT'
  fi
  if [ "$scope" = data ]; then
    echo '`define SETTINGS_PROOF_DATA_ONLY'
  fi
} > "$work"/settings_variant.svh
python3 - "$source" "$work"/settings_transfer_dut.sv <<'PY'
import sys
text = open(sys.argv[1]).read()
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + '`include "settings_transfer_props.svh"\n\n' + text[end:])
PY

# PROOF
(cd "$work" && timeout 900 sby -f settings_transfer.sby prove > run.log 2>&1)
status=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work"/run.log | tail -n 1 | cut -d'(' -f2)
grep -E 'summary:' "$work"/run.log | sed 's/^SBY *[0-9:]* //'
case "$expect:$status" in
  pass:PASS)
    # A proof whose constraints left no reset release and reload reachable would pass vacuously.
    (cd "$work" && timeout 900 sby -f settings_transfer.sby cover > cover.log 2>&1)
    cover=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work"/cover.log | tail -n 1 | cut -d'(' -f2)
    grep -E 'summary: +reached cover' "$work"/cover.log | sed 's/^SBY *[0-9:]* //'
    if [ "$cover" != PASS ]; then
      echo "SETTINGS PROOF FAIL: the cover of a reload after a write during rst_n gave ${cover:-no result} on $source"
      exit 1
    fi
    echo "SETTINGS PROOF PASS: every property holds on $source" ;;
  fail:FAIL)
    echo "SETTINGS PROOF PASS: counterexample on $source, as expected" ;;
  *)
    echo "SETTINGS PROOF FAIL: expected $expect on $source, got ${status:-no result}"
    exit 1 ;;
esac
