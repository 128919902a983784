# ============================================================================
# eco.tcl  Partition repair round after routing
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/eco.tcl

eco_round 6_final
