# ============================================================================
# flop_trim.tcl  Threshold swaps at the top that the levels' trim leaves out
# ============================================================================
# Run after flow/lib/vt_trim.tcl in the top's 7_final stage (trim.sh); reads
# and writes 7_final.
#
# The full reroute after the ECO round routes the clock nets again and moved
# the top's hold paths by 6 to 20 ps (runs r27 and r28). The paths that it
# left failing at the fast corner run from a flop of one H-tree branch into
# the miss table's entries, whose clocks come through the other branch, a
# clock gate and a clock pin buffer up to 91 ps later, through one inverter
# that is already of the slowest flavour: -4.6 ps on 8 endpoints at
# u_miss.g_fifo[4].place[17] (run r28). The levels' trim keeps flops at
# their flavour, so it had no cell left to slow. This stage slows the flop
# that launches such a path, from LVT to RVT, in place: the flavours share
# one layout, so wires, fill and extraction stand. A trial on run r28's
# 7_final raised each of 13 such endpoints by 4 to 11 ps, left the worst
# hold at +1.9 ps (an input port path) and setup at +3.1 ps, and the
# launching flops kept over 170 ps of setup slack.
#
# The same stage takes up data slew over the limit, which the ECO round's
# repair can leave after the mode sessions and the reroute: the driver of
# such a net steps to the next faster flavour (run r28: a BUFx5 at 0.326 ns
# against 0.32 ns).
#
# The stage runs once in each mode (FLOP_TRIM_MODE), functional first. In
# shift, the output ports keep a larger hold margin: read flat, the shift
# budgets count from the mean scan_clk arrival over the partitions' flops
# too, which came 11.3 ps after the top's own mean at FF, so that
# apb_prdata[22] passed sign-off's output hold by 3.3 ps and missed the flat
# reading by 8.0 ps (run r29). A flop is slowed in shift only if the
# functional session left it 50 ps of setup slack, since the shift session
# cannot time the functional mode.

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/outputs.tcl
source flow/lib/budgets.tcl

set mode $::env(FLOP_TRIM_MODE)
if {$mode ni {func shift}} {
    error "FLOP_TRIM_MODE is $mode, not func or shift"
}
# load_routed_corners reads the level's functional constraints; the shift
# session gives it the shift constraints in their place.
if {$mode eq "shift"} {
    set sdc_func $sdc_shift
}
load_routed_corners 7_final
report_setup_figures before_flop_trim_$mode

# The margins of the levels' trim (vt_trim.tcl), and those of the outputs in
# shift (above).
set flop_trim_setup_margin       3.0
set flop_trim_hold_margin        2.0
set flop_trim_output_hold_margin 14.0
set flop_trim_func_setup         50.0
set flop_trim_rounds             50
set func_setup_file              $reports/flop_trim_func_setup.txt

proc flop_trim_master {inst} {
    [[ord::get_db_block] findInst $inst] getMaster
}

# The master of the same cell one flavour slower (-1) or faster (+1), or ""
# if there is none or it is barred. A pattern that bars the cell in place
# as well keeps a kind of cell out of mapping and repair, not one flavour:
# the scan flops (SDF*) are barred because they enter only with the chains
# (kit.tcl), and the swap keeps the flop that the chain holds.
proc flop_trim_step {inst step} {
    global dont_use_cells
    set flavours {R L SL}
    set name [[flop_trim_master $inst] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem tag]} {
        return ""
    }
    set index [expr {[lsearch $flavours $tag] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set target $stem[lindex $flavours $index]
    foreach pattern $dont_use_cells {
        if {[string match $pattern $target] && ![string match $pattern $name]} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
        return ""
    }
    return $target
}

proc flop_trim_swap {inst target} {
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$target] 0]
}

# The worst slack of one kind over a cell's pins of one direction.
proc flop_trim_slack {inst kind direction} {
    set worst 1e30
    foreach pin [get_pins -quiet $inst/*] {
        if {[get_property $pin direction] ne $direction} continue
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoints under the hold margin, each with the cells of its path from the
# start: the launching cell (none where a port launches the path), then
# each cell whose output the path passes. A path end is read out in full
# before any slack is asked of a pin, since that query frees the path ends
# (a pin query between them crashed OpenSTA in a trial), and so is each
# search's batch before the next search, which frees them too (the output
# ports' search after a batch of other misses aborted OpenSTA in the shift
# session of run r33). Output ports take their own margin.
proc hold_rows {ends} {
    set rows {}
    foreach end $ends {
        set cells {}
        set first 1
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {NULL ""}} {
                set first 0
                continue
            }
            set inst [[$iterm getInst] getName]
            if {($first || [$iterm isOutputSignal]) && $inst ni $cells} {
                lappend cells $inst
            }
            set first 0
        }
        lappend rows [list [get_full_name [get_property $end endpoint]] \
                          [get_property $end slack] $cells]
    }
    return $rows
}

proc hold_misses {margin output_margin} {
    set rows [hold_rows [find_timing_paths -path_delay min -group_path_count 1000 \
                             -endpoint_path_count 1 -slack_max $margin -sort_by_slack]]
    if {$output_margin > $margin} {
        lappend rows {*}[hold_rows [find_timing_paths -path_delay min -to [all_outputs] \
                                        -group_path_count 1000 -endpoint_path_count 1 \
                                        -slack_max $output_margin -sort_by_slack]]
    }
    return $rows
}

proc is_flop {inst} {
    set name [[flop_trim_master $inst] getName]
    expr {[string match DFF* $name] || [string match SDF* $name]}
}

# Logic and data buffers, as the levels' trim takes them: no latch, clock
# gate or tie cell, and nothing on a clock net.
proc is_data_cell {inst} {
    set db_inst [[ord::get_db_block] findInst $inst]
    set name [[$db_inst getMaster] getName]
    foreach pattern {DFF* SDF* DHL* DLL* ICG* TIE*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    if {[$db_inst isBlock]} {
        return 0
    }
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Functional setup of the cells that the shift session may slow
# ----------------------------------------------------------------------------
# Written by the functional session, read by the shift session, which swaps
# only a cell with this much functional setup slack left: every flop, and
# the data cells in the cones of the output ports.
set func_setup [dict create]
if {$mode eq "func"} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[[ord::get_db_block] findInst $name] ne "NULL" && [is_data_cell $name]} {
            lappend names $name
        }
    }
    set handle [open $func_setup_file w]
    foreach name [lsort -unique $names] {
        set slack [expr {min([flop_trim_slack $name max input], [flop_trim_slack $name max output])}]
        puts $handle [list $name $slack]
    }
    close $handle
    set output_margin $flop_trim_hold_margin
} else {
    set handle [open $func_setup_file]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set func_setup {*}$line
        }
    }
    close $handle
    if {![dict size $func_setup]} {
        error "$func_setup_file lists no flop"
    }
    set output_margin $flop_trim_output_hold_margin
}

# ----------------------------------------------------------------------------
# Hold: a cell of the path one flavour slower
# ----------------------------------------------------------------------------
# Each round takes, for each endpoint under its margin, the first cell of
# its path not yet tried: the launching flop, then the data cells from the
# start. A swap stands if the cell keeps the setup margin on every pin and
# its inputs' hold stays above the margin or no worse than before. In
# shift, the cell also needs the functional setup slack above.
proc hold_candidate {inst} {
    global mode func_setup flop_trim_func_setup
    if {!([is_flop $inst] || [is_data_cell $inst]) || [flop_trim_step $inst -1] eq ""} {
        return 0
    }
    if {$mode eq "shift" && (![dict exists $func_setup $inst] ||
                             [dict get $func_setup $inst] < $flop_trim_func_setup)} {
        return 0
    }
    return 1
}

set tried [dict create]
set hold_swaps {}
set hold_end "round limit"
for {set round 0} {$round < $flop_trim_rounds} {incr round} {
    set misses [hold_misses $flop_trim_hold_margin $output_margin]
    if {![llength $misses]} {
        set hold_end done
        break
    }
    set picks {}
    foreach miss $misses {
        foreach inst [lindex $miss 2] {
            if {[dict exists $tried $inst]} continue
            dict set tried $inst 1
            if {[hold_candidate $inst]} {
                lappend picks $inst
                break
            }
        }
    }
    if {![llength $picks]} {
        set hold_end "no swap left at [lindex $misses 0 0] ([format %.1f [lindex $misses 0 1]] ps)"
        break
    }
    foreach inst $picks {
        set target [flop_trim_step $inst -1]
        set before [[flop_trim_master $inst] getName]
        set hold_in [flop_trim_slack $inst min input]
        flop_trim_swap $inst $target
        if {[flop_trim_slack $inst max input] < $flop_trim_setup_margin ||
            [flop_trim_slack $inst max output] < $flop_trim_setup_margin ||
            [flop_trim_slack $inst min input] < min($hold_in, $flop_trim_hold_margin)} {
            flop_trim_swap $inst $before
        } else {
            lappend hold_swaps "$inst $before $target"
        }
    }
}

# ----------------------------------------------------------------------------
# Data slew: the driver one flavour faster
# ----------------------------------------------------------------------------
# Violating pins come from OpenSTA's own report, read line by line; a line
# that is not a row, or a count of rows other than the violation count,
# stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line in {"max slew"} || [string match "Pin *Limit*" $line] ||
            [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            error "unread line in the slew report: $line"
        }
        lappend pins $pin
    }
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        error "the slew report has [llength $pins] rows for $count violations"
    }
    return $pins
}

proc net_driver {pin} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set slew_swaps {}
set slew_end done
set drivers {}
foreach pin [slew_violators] {
    set inst [net_driver $pin]
    if {$inst ne "" && $inst ni $drivers} {
        lappend drivers $inst
    }
}
foreach inst $drivers {
    set count [sta::max_slew_violation_count]
    set target [flop_trim_step $inst 1]
    if {$target eq "" || [is_flop $inst]} {
        set slew_end "no swap at $inst"
        continue
    }
    set before [[flop_trim_master $inst] getName]
    flop_trim_swap $inst $target
    if {[sta::max_slew_violation_count] >= $count ||
        [flop_trim_slack $inst min output] < $flop_trim_hold_margin} {
        flop_trim_swap $inst $before
        set slew_end "swap at $inst undone"
    } else {
        lappend slew_swaps "$inst $before $target"
    }
}
if {[sta::max_slew_violation_count] > 0} {
    set slew_end "[sta::max_slew_violation_count] violations left ($slew_end)"
}

foreach swap [concat $hold_swaps $slew_swaps] {
    puts "flop trim swap $swap"
}
flow_figure flop_trim_${mode}_hold_swaps [llength $hold_swaps]
flow_figure flop_trim_${mode}_hold_end $hold_end
flow_figure flop_trim_${mode}_slew_swaps [llength $slew_swaps]
flow_figure flop_trim_${mode}_slew_end $slew_end
report_setup_figures after_flop_trim_$mode

global_connect
check_supplies
write_outputs 7_final
