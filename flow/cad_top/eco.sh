#!/bin/sh
# ============================================================================
# eco.sh  The top's repair round: the levels' round, then hold in each mode
# ============================================================================
# Run: env BLOCK=cad_top flow/cad_top/eco.sh OPENROAD_COMMAND...
# Each session reads and writes 7_1_eco.odb (see eco_mode.tcl).
set -e
"$@" flow/lib/eco.tcl
ECO_MODE=shift "$@" flow/cad_top/eco_mode.tcl
ECO_MODE=func "$@" flow/cad_top/eco_mode.tcl
