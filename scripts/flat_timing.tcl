# ============================================================================
# flat_timing.tcl  Setup and hold of the whole hierarchy, flat
# ============================================================================

source flow/lib/kit.tcl

set mode       [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner     $::env(CORNER)
set levels     [expr {[info exists ::env(LEVELS_DIR)] ? $::env(LEVELS_DIR) : "build/signoff"}]
set no_spef    [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)}]
set partitions {u_port0 u_port1 u_port2 u_port3}
set failed     0

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
proc result {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failed
    }
}

# Anything that cannot be read ends the run as a failure.
proc cannot {script what} {
    puts "FAIL $script: $what"
    flush stdout
    exit 1
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc finish {script} {
    global failed no_spef mode corner
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    if {$no_spef} {
        set verdict "DEVELOPMENT"
    }
    puts "$verdict $script $mode $corner: $failed failed"
    if {$no_spef} {
        puts "DEVELOPMENT run without the sign-off parasitics: no figure above is a result"
    }
    flush stdout
    exit [expr {$failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
# One corner a session, with the flow's views. Each level comes from its own
# sign-off export, and the partition's parasitics are read once for each of
# its placements.
proc read_kit_views {script} {
    global corner kit_lib
    suppress_msg 1010 1212
    foreach vt {LVT RVT SLVT} {
        foreach lib [kit_cell_libs $corner $vt] {
            if {![file exists $lib]} {
                cannot $script "no Liberty $lib"
            }
            read_liberty $lib
        }
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
        read_liberty $kit_lib/$macro.lib
    }
}

# The divider is taken from the SPEF while it is read, because the flat
# instance names of a level contain dots.
proc read_parasitics {script spef paths} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    foreach path $paths {
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
    sta::set_path_divider /
    puts "INFO parasitics $spef"
}

proc load_flat {script} {
    global corner levels no_spef partitions
    if {$no_spef} {
        puts "DEVELOPMENT run: a level without SPEF is timed with ideal wires"
    }
    read_kit_views $script

    foreach level {cad_top cad_port} {
        set netlist $levels/$level/layout/final.v
        if {![file exists $netlist]} {
            cannot $script "no netlist $netlist"
        }
        read_verilog $netlist
    }
    if {[catch {link_design cad_top} message]} {
        cannot $script "cad_top does not link: $message"
    }
    set found [llength [get_cells $partitions]]
    if {$found != 4} {
        cannot $script "$found of the 4 partitions found in cad_top"
    }

    foreach {level paths} [list cad_top {{}} cad_port $partitions] {
        set spef $levels/$level/parasitics/$corner.spef
        if {![file exists $spef]} {
            if {$no_spef} {
                puts "DEVELOPMENT $level: no $spef, wires ideal"
                continue
            }
            cannot $script "no parasitics $spef"
        }
        read_parasitics $script $spef $paths
    }
}

# A level read with a SPEF must have every driver of a loaded net annotated.
# Extraction leaves out nets that drive nothing (an unused QN, a spare tie),
# so those are counted apart. The report crashes OpenSTA unless the timing
# graph exists, so it comes after timing.
proc check_annotation {script} {
    global no_spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> listed partial]} {
        cannot $script "parasitic annotation report not understood"
    }
    set missing 0
    set unloaded 0
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found} $line]} {
            set section ""
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            cannot $script "unannotated driver $name not found"
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads} {
            incr missing
        } else {
            incr unloaded
        }
    }
    if {$missing + $unloaded != $listed} {
        cannot $script "listed $listed unannotated drivers but read [expr {$missing + $unloaded}]"
    }
    puts "INFO $partial drivers partly annotated, $unloaded unannotated drivers with no load"
    if {$no_spef} {
        puts "DEVELOPMENT $missing drivers of loaded nets without parasitics"
    } else {
        result "$script annotation" [expr {$missing == 0}] "$missing drivers of loaded nets without parasitics, none allowed"
    }
}

# ----------------------------------------------------------------------------
# Partition crossings
# ----------------------------------------------------------------------------
# The top's constraints stop at the partition pins. The bounds that the
# partition's own constraints set on its lane crossings are therefore set
# again on each placement, with the same values, so that the flat run does
# not time those crossings as synchronous paths.
proc partition_crossings {} {
    global partitions
    foreach inst $partitions {
        set port        [string index $inst end]
        set lane_clocks [get_clocks p${port}_l*_rx_clk]

        # Gray pointers, both ways
        set write_gray_sync [get_pins $inst/u_lane*.u_write_gray_sync.stage1_q*/D]
        set_max_delay 800 -ignore_clock_latency -from $lane_clocks -to $write_gray_sync
        # No hold check across unrelated clocks
        set_false_path -hold -from $lane_clocks -to $write_gray_sync

        set read_gray_sync [get_pins $inst/u_lane*.u_read_gray_sync.stage1_q*/D]
        set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $read_gray_sync
        # No hold check across unrelated clocks
        set_false_path -hold -from [get_clocks core_clk] -to $read_gray_sync

        # Buffer data through the read mux
        set buffer_entries [get_cells $inst/u_lane*.buffer_q*]
        set read_capture   [get_pins $inst/u_lane*.read_data_q*/D]
        set_max_delay 1600 -ignore_clock_latency -from $buffer_entries -to $read_capture
        # No hold check across unrelated clocks
        set_false_path -hold -from $buffer_entries -to $read_capture

        # Overflow toggle
        set overflow_toggle [get_cells $inst/u_lane*.overflow_toggle_q*]
        set overflow_sync   [get_pins $inst/u_lane*.u_overflow_sync.stage1_q*/D]
        set_max_delay 800 -ignore_clock_latency -from $overflow_toggle -to $overflow_sync
        # No hold check across unrelated clocks
        set_false_path -hold -from $overflow_toggle -to $overflow_sync

        # Core reset into the rx-side reset synchronizers
        set core_reset [get_pins $inst/core_rst_n]
        set_max_delay 1600 -ignore_clock_latency -through $core_reset -to $lane_clocks
        # No hold check across unrelated clocks
        set_false_path -hold -through $core_reset -to $lane_clocks

        # Synchronized lane reset into the core side
        set lane_reset_out  [get_cells $inst/u_lane*.u_rx_reset_sync.stage2_q*]
        set lane_reset_sync [get_pins $inst/u_lane*.u_lane_reset_sync.stage1_q*/D]
        set_max_delay 1600 -ignore_clock_latency -from $lane_reset_out -to $lane_reset_sync
        # No hold check across unrelated clocks
        set_false_path -hold -from $lane_reset_out -to $lane_reset_sync
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Setup and hold must be closed in both modes at both corners (Statement of
# work, Targets, item 1), so every slack limit is 0 ps.
proc report_slack {script side} {
    global mode corner
    set check [dict get {max setup min hold} $side]
    # The slack is updated before any path is searched, which otherwise
    # crashes OpenSTA on the linked hierarchy.
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        cannot $script "no $check paths found"
    }
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    result "$check $mode $corner" [expr {$worst >= 0}] \
        "worst [ps $worst] ps at $endpoint, TNS [ps $total] ps, limit 0 ps"
}

if {[info exists flat_library]} {
    return
}

if {[catch {
    load_flat flat_timing

    set ::clock_tree_built [expr {!$no_spef}]
    read_sdc constraints/cad_top/$mode.sdc
    if {$mode eq "func"} {
        partition_crossings
    }
    if {$no_spef} {
        puts "DEVELOPMENT clocks ideal"
    } else {
        set_propagated_clock [all_clocks]
    }

    report_slack flat_timing max
    report_slack flat_timing min
    check_annotation flat_timing
} message]} {
    cannot flat_timing "stopped: $message"
}
finish flat_timing
