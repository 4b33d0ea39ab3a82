#!/bin/sh
# The release 1.2 top's sizing stage: the release's sizing rounds (flow/lib/size.tcl), then the drive ECO on their
# result (flow/eco/drive_eco.tcl), each in an OpenROAD session of its own.
# Usage: BLOCK=neiva_demod BUILD_DIR=DIR flow/eco/size_drive.sh OPENROAD-COMMAND...
set -eu
"$@" flow/lib/size.tcl
"$@" flow/eco/drive_eco.tcl
