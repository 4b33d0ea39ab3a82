#!/bin/bash
# Routes the changed nets of an ECO folder (patched.def, route.nets) in rounds, splices their wiring into the
# patched DEF and reads the result back as final.odb.
set -uo pipefail
: "${BLOCK:?}" "${BUILD_DIR:?}"

work=$1
rounds=$2
openroad_route=${OPENROAD_ROUTE:-openroad -exit -no_init -threads 8}
openroad=${OPENROAD:-openroad -exit -no_init -threads 4}

rm -f "$work/route.extra" "$work/routed.def" "$work/routed.nets" "$work/final.def" "$work/final.odb"

# A round that leaves violations exits with status 2 and names the held nets in them; the next round routes
# those too.
for round in $(seq "$rounds"); do
  ECO_WORK=$work $openroad_route flow/lib/func_eco_route.tcl > "$work/route_$round.log" 2>&1
  status=$?
  grep '^func_eco:' "$work/route_$round.log"
  [ $status -eq 0 ] && break
  if [ $status -ne 2 ]; then
    tail -n 5 "$work/route_$round.log"
    exit 1
  fi
done
if [ ! -f "$work/routed.def" ]; then
  echo "func_eco: no clean route in $rounds rounds"
  exit 1
fi

python3 flow/lib/func_eco_splice.py "$work/patched.def" "$work/routed.def" "$work/routed.nets" "$work/final.def" || exit 1
ECO_WORK=$work $openroad flow/lib/func_eco_load.tcl > "$work/load.log" 2>&1
status=$?
grep '^func_eco:' "$work/load.log"
if [ $status -ne 0 ]; then
  tail -n 5 "$work/load.log"
  exit 1
fi
