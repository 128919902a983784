# ============================================================================
# vt_trim.tcl  Threshold swaps for the last misses of the routed database
# ============================================================================
# The ECO round repairs on the first route's extraction and every net is then
# routed again, which moves each figure on its own: the parser's window
# paths lost 29.5 ps or more between the round and sign-off, and a scan
# input lost 4.1 ps of hold (run r25). The misses that the reroute leaves
# are taken up here without a new wire: a cell on a failing path changes
# threshold flavour in place. The three flavours of a cell share one layout
# and one set of pin shapes, so the wires, fill and extraction stand, and
# the stage writes the database, netlist, parasitics and (after it) the GDS
# again. Flops, clock gates and clock-tree cells keep their flavour.

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/outputs.tcl
source flow/lib/budgets.tcl

# A level with a repair round after the full reroute names its stage in
# TRIM_SOURCE (the top's 7_3_eco).
load_routed_corners [expr {[info exists ::env(TRIM_SOURCE)] ? $::env(TRIM_SOURCE) : "7_2_route"}]
report_setup_figures before_trim

# Slack that a swap must leave, at sign-off's corners (SS for setup, FF for
# hold, both loaded). The extraction does not change, so these margins only
# cover the pin capacitance that a flavour changes and sign-off's own
# rounding; run r25's session read sign-off's setup and hold to 0.1 ps.
set trim_setup_margin 3.0
set trim_hold_margin  2.0
set trim_rounds       400

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------
# From slow to fast: RVT, LVT, SLVT.
set trim_flavours {R L SL}

proc trim_master {inst} {
    [[ord::get_db_block] findInst $inst] getMaster
}

# The master one step faster (+1) or slower (-1), or "" if there is none or
# it is barred.
proc trim_step {master step} {
    global trim_flavours dont_use_cells
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem tag]} {
        return ""
    }
    set index [expr {[lsearch $trim_flavours $tag] + $step}]
    if {$index < 0 || $index >= [llength $trim_flavours]} {
        return ""
    }
    set target $stem[lindex $trim_flavours $index]
    foreach pattern $dont_use_cells {
        if {[string match $pattern $target]} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

# Cells that may change flavour: logic and data buffers, not sequential
# cells, clock gates or anything on a clock net.
proc trim_allowed {inst} {
    set db_inst [[ord::get_db_block] findInst $inst]
    if {$db_inst eq "NULL"} {
        return 0
    }
    set master [[$db_inst getMaster] getName]
    foreach pattern {DFF* SDF* DHL* DLL* ICG* TIE*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Cells of a path with the delay of each, worst first: the arrival at an
# output pin less the arrival at the input pin before it.
proc trim_path_cells {path_end} {
    set cells {}
    set last_inst ""
    set last_arrival 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {NULL ""}} {
            set last_inst ""
            continue
        }
        set inst [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && $inst eq $last_inst} {
            lappend cells [list [expr {$arrival - $last_arrival}] $inst]
        }
        set last_inst $inst
        set last_arrival $arrival
    }
    return [lsort -real -decreasing -index 0 $cells]
}

# The worst slack of the paths through a cell's output pins.
proc trim_cell_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -quiet $inst/*] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc trim_swap {inst target} {
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$target] 0]
}

# One pass for setup (kind max, faster flavours, keeping hold) or hold
# (kind min, slower flavours, keeping setup). Each round takes the worst
# endpoint under its margin and swaps one cell of its path: for setup the
# slowest cell, for hold the cell with the most setup slack. A swap that
# breaks the other check's margin is undone and the cell is kept as it is.
proc trim_pass {kind margin other_margin rounds} {
    set step  [expr {$kind eq "max" ? 1 : -1}]
    set other [expr {$kind eq "max" ? "min" : "max"}]
    set kept [dict create]
    set swaps {}
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay $kind -group_path_count 1 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        if {![llength $ends]} {
            return [list done $swaps]
        }
        set end [lindex $ends 0]
        set choices {}
        foreach cell [trim_path_cells $end] {
            lassign $cell delay inst
            if {[dict exists $kept $inst] || ![trim_allowed $inst]} continue
            set target [trim_step [trim_master $inst] $step]
            if {$target eq ""} continue
            set rank [expr {$kind eq "max" ? $delay : [trim_cell_slack $inst max]}]
            lappend choices [list $rank $inst $target]
        }
        if {![llength $choices]} {
            set endpoint [get_full_name [get_property $end endpoint]]
            return [list "no swap left at $endpoint" $swaps]
        }
        lassign [lindex [lsort -real -decreasing -index 0 $choices] 0] rank inst target
        set before [[trim_master $inst] getName]
        trim_swap $inst $target
        if {[trim_cell_slack $inst $other] < $other_margin} {
            trim_swap $inst $before
            dict set kept $inst 1
        } else {
            lappend swaps "$inst $before $target"
        }
    }
    return [list "round limit" $swaps]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
lassign [trim_pass max $trim_setup_margin $trim_hold_margin $trim_rounds] setup_end setup_swaps
lassign [trim_pass min $trim_hold_margin $trim_setup_margin $trim_rounds] hold_end hold_swaps
foreach swap [concat $setup_swaps $hold_swaps] {
    puts "trim swap $swap"
}
flow_figure trim_setup_swaps [llength $setup_swaps]
flow_figure trim_setup_end $setup_end
flow_figure trim_hold_swaps [llength $hold_swaps]
flow_figure trim_hold_end $hold_end
report_setup_figures after_trim

global_connect
check_supplies
write_outputs 7_final
