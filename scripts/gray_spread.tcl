# ============================================================================
# gray_spread.tcl  Lane crossing delays inside the partition
# ============================================================================

set flat_library 1
source scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Each Gray pointer bit from its launch clock to the first synchronizer stage,
# and the spread between the bits of one pointer (Statement of work, Targets,
# item 4). Elastic-buffer data from the buffer flops to the first core flop
# (the same item).
set bit_max    800.0
set spread_max 200.0
set data_max   1600.0

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path from the launch clock into one pin, as its delay from the
# launch flop's clock pin and its arrival from the clock's edge at the source.
# Points of a path start at the launch flop's output, so the clock pin's own
# arrival is read separately.
proc worst_path {script from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        cannot $script "no path from [get_full_name $from] to [get_full_name $to]"
    }
    set end [lindex $ends 0]
    set launch [get_cells -of_objects [get_property $end startpoint]]
    set clock_pin ""
    foreach pin [get_pins -of_objects $launch] {
        if {[get_property $pin is_clock]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        cannot $script "launch [get_full_name $launch] has no clock pin"
    }
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
    return [list $delay $arrival [get_full_name $launch]]
}

proc check_pointer {script lane bus launch_clock} {
    global bit_max spread_max corner
    set arrivals {}
    foreach bit {0 1 2 3} {
        set sync [get_pins -quiet "u_lane$lane.u_${bus}_gray_sync.stage1_q\\\[$bit\\\]*/D"]
        if {[llength $sync] != 1} {
            cannot $script "lane $lane $bus pointer bit $bit: [llength $sync] synchronizer pins found"
        }
        lassign [worst_path $script [get_clocks $launch_clock] $sync] delay arrival launch
        lappend arrivals $arrival
        result "lane$lane ${bus}_gray\[$bit\] $corner" [expr {$delay <= $bit_max}] \
            "[format %.1f $delay] ps from $launch, limit [format %.0f $bit_max] ps"
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    result "lane$lane ${bus}_gray spread $corner" [expr {$spread <= $spread_max}] \
        "[format %.1f $spread] ps between the bits, limit [format %.0f $spread_max] ps"
}

if {[catch {
    if {$no_spef} {
        puts "DEVELOPMENT run: without SPEF the partition is timed with ideal wires"
    }
    read_kit_views gray_spread
    set netlist $levels/cad_port/layout/final.v
    if {![file exists $netlist]} {
        cannot gray_spread "no netlist $netlist"
    }
    read_verilog $netlist
    link_design cad_port

    set spef $levels/cad_port/parasitics/$corner.spef
    if {[file exists $spef]} {
        read_parasitics gray_spread $spef {{}}
    } elseif {$no_spef} {
        puts "DEVELOPMENT cad_port: no $spef, wires ideal"
    } else {
        cannot gray_spread "no parasitics $spef"
    }

    set ::clock_tree_built 1
    read_sdc constraints/cad_port/func.sdc
    set_propagated_clock [all_clocks]

    foreach lane {0 1 2 3} {
        check_pointer gray_spread $lane write l${lane}_rx_clk
        check_pointer gray_spread $lane read core_clk

        # Buffer data through the read mux
        set entries [get_cells -quiet u_lane$lane.buffer_q*]
        set capture [get_pins -quiet u_lane$lane.read_data_q*/D]
        if {![llength $entries] || ![llength $capture]} {
            cannot gray_spread "lane $lane: [llength $entries] buffer flops and [llength $capture] read flops found"
        }
        lassign [worst_path gray_spread $entries $capture] delay arrival launch
        result "lane$lane buffer data $corner" [expr {$delay <= $data_max}] \
            "[format %.1f $delay] ps from $launch, limit [format %.0f $data_max] ps"
    }
    check_annotation gray_spread
} message]} {
    cannot gray_spread "stopped: $message"
}
finish gray_spread
