#!/bin/sh
# The grade's sizing stage: flow/grade125/size.tcl once a round, each round in an OpenROAD session of its own,
# until a round writes the stage's result 10_size.odb. Three sizing rounds at most; a fourth session extracts
# the third round's layout and ends the stage with it.
# Usage: BLOCK=LEVEL BUILD_DIR=DIR flow/grade125/size_rounds.sh THREADS
set -eu
threads=$1
rounds=4
result=$BUILD_DIR/$BLOCK/10_size.odb
rm -f "$result"
round=1
while [ ! -f "$result" ]; do
    if [ "$round" -gt "$rounds" ]; then
        echo "size: no stage result after $rounds sessions" >&2
        exit 1
    fi
    echo "size: session of round $round"
    SIZE_ROUND=$round SIZE_ROUNDS=$rounds flow/grade125/openroad.sh "$threads" flow/grade125/size.tcl
    round=$((round + 1))
done
