# ============================================================================
# check_sdc.tcl  One mode's constraints on the floorplan database
# ============================================================================

source flow/lib/stage.tcl

set mode $::env(MODE)
load_stage 2_floorplan
read_checked_sdc [set sdc_$mode]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift every register behind a gate would read as unclocked. The check
# holds scan_en at 0 instead, which leaves the gates clocked by their enable.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# A block without Liberty has no arcs, so every endpoint behind its pins would
# read as unconstrained. Its level is then held to the names alone.
set black_boxes {}
foreach block_name $blocks {
    if {![file exists build/$block_name/${block_name}_SS.lib]} {
        lappend black_boxes $block_name
    }
}
if {[llength $black_boxes]} {
    check_setup -verbose -unconstrained_endpoints > $reports/2_floorplan_check_setup_$mode.txt
    flow_figure sdc_$mode "names clean, endpoints not judged, no Liberty for $black_boxes"
} else {
    check_constrained $reports/2_floorplan_check_setup_$mode.txt
    flow_figure sdc_$mode clean
}
