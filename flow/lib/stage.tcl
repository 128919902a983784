# ============================================================================
# stage.tcl  Session setup shared by the OpenROAD stages
# ============================================================================

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/checks.tcl

set out     [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$design"}]
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session. Blocks hardened below this level come as abstracts
# from their own build folder. The standard cells are read first, because
# the first Liberty sets the session's units, and the fake memories' views
# are in ns and pF where the SDC is in ps and fF.
proc read_views {corner} {
    global tech_lef kit_lef kit_lib vts macros blocks
    read_lef $tech_lef
    foreach lef [kit_cell_lefs $vts] {
        read_lef $lef
    }
    foreach vt $vts {
        foreach lib [kit_cell_libs $corner $vt] {
            read_liberty $lib
        }
    }
    foreach macro $macros {
        read_lef $kit_lef/$macro.lef
        read_liberty $kit_lib/$macro.lib
    }
    set views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build"}]
    foreach block $blocks {
        read_lef $views/$block/$block.lef
        if {[file exists $views/$block/${block}_$corner.lib]} {
            read_liberty $views/$block/${block}_$corner.lib
        } else {
            flow_figure ${block}_liberty "absent, so the block is a black box to timing"
        }
    }
}

proc barred_cells {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

proc load_stage {name} {
    global out
    read_views SS
    read_db $out/$name.odb
    barred_cells
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    global clock_wire_layer
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# FLOW lines reach the console of make and stay in the stage's log.
proc flow_figure {key value} {
    global design
    puts "FLOW $design $key $value"
}

proc report_setup_figures {stage} {
    set wns [sta::format_time [sta::worst_slack_cmd max] 1]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    set hold [sta::format_time [sta::worst_slack_cmd min] 1]
    flow_figure ${stage}_wns_ps $wns
    flow_figure ${stage}_tns_ps $tns
    flow_figure ${stage}_hold_ps $hold
}
