#!/bin/sh
# OpenROAD for a derivative's stages: the same command line as the release's, with the stage script run through
# flow/grade125/run.tcl, which reads the derivative's settings. A Python script (-python) runs as it is.
# Usage: flow/grade125/openroad.sh THREADS [-python] SCRIPT
set -eu
threads=$1
shift
case "$1" in
    -python) exec openroad -exit -no_init -threads "$threads" "$@" ;;
esac
[ $# -eq 1 ] || { echo "flow variant: one script expected, got: $*" >&2; exit 2; }
FLOW_VARIANT=${FLOW_VARIANT:-grade125} FLOW_SCRIPT=$1 exec openroad -exit -no_init -threads "$threads" flow/grade125/run.tcl
