#!/bin/sh
# The grade partition's sizing stage: the grade's sizing rounds (flow/grade125/size_rounds.sh), then the drive ECO
# on their result (flow/eco/drive_eco.tcl) in an OpenROAD session of its own, as release 1.2's top has it
# (flow/eco/size_drive.sh).
# Usage: BLOCK=demod_part BUILD_DIR=DIR flow/grade125/size_drive.sh THREADS
set -eu
threads=$1
flow/grade125/size_rounds.sh "$threads"
flow/grade125/openroad.sh "$threads" flow/eco/drive_eco.tcl
