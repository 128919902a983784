# ============================================================================
# flat_timing.dev.tcl  Development netlists and estimated parasitics
# ============================================================================

source flow/lib/stage.tcl

set source_odb $::env(SOURCE_ODB)
set dev_dir    $::env(DEV_DIR)/$design
file mkdir $dev_dir/layout $dev_dir/parasitics

read_views SS
read_db $source_odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps and other cells without signal pins stay out, as in the sign-off export.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $dev_dir/layout/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A top whose cells are not placed yet gets no SPEF, and the flat scripts
# then take its wires as ideal.
set placed 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    incr placed [$inst isPlaced]
}
if {$placed < $cells} {
    puts "DEV $design: $placed of $cells cells placed, so no SPEF is written"
    file delete {*}[glob -nocomplain $dev_dir/parasitics/*.spef]
} else {
    read_sdc $sdc_func
    estimate_parasitics -placement -spef_file $dev_dir/parasitics/SS.spef
    file copy -force $dev_dir/parasitics/SS.spef $dev_dir/parasitics/FF.spef
    puts "DEV $design: SPEF estimated from placement, one RC set for both corners"
}
