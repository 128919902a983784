#!/bin/sh
# ============================================================================
# trim.sh  The top's final stage: the levels' threshold trim, then its own
# ============================================================================
# Run: env BLOCK=cad_top flow/cad_top/trim.sh OPENROAD_COMMAND...
# Every session reads and writes 7_final (see flop_trim.tcl).
set -e
"$@" flow/lib/vt_trim.tcl
FLOP_TRIM_MODE=func "$@" flow/cad_top/flop_trim.tcl
FLOP_TRIM_MODE=shift "$@" flow/cad_top/flop_trim.tcl
