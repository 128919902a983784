# ============================================================================
# netlist.tcl  Verilog netlist of a stage's database
# ============================================================================

source flow/lib/stage.tcl

load_stage $::env(STAGE)
write_verilog $out/$::env(STAGE).v
