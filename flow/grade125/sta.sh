#!/bin/sh
# OpenSTA for the derivative's checks, with the script run through flow/grade125/run.tcl as in openroad.sh.
# Usage: flow/grade125/sta.sh THREADS SCRIPT
set -eu
threads=$1
shift
[ $# -eq 1 ] || { echo "flow variant: one script expected, got: $*" >&2; exit 2; }
FLOW_VARIANT=${FLOW_VARIANT:-grade125} FLOW_SCRIPT=$1 exec sta -no_init -no_splash -exit -threads "$threads" flow/grade125/run.tcl
