# ============================================================================
# clock_tree.tcl  Clock insertion delay and skew across the hierarchy
# ============================================================================

set flat_library 1
source scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# core_clk, from the block pin to every sink of both levels (Statement of
# work, Targets, item 2, and the specification, section 8.1)
set core_insertion_max 600.0
set core_skew_max      100.0

# Each lane clock (Statement of work, Targets, item 3, and the specification,
# section 8.2)
set lane_insertion_max 350.0
set lane_skew_max      80.0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Latency is the late arrival of the rising edge at a sink's clock pin, less
# that at the clock's own port, so the input driver of the constraints is not
# counted. The memories are sinks as well, because they share the partitions'
# and the top's leaf nets.
proc sink_latencies {clock} {
    set source [get_property [sta::find_pin $clock] arrival_max_rise]
    set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
    if {$clock eq "core_clk"} {
        foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
            foreach pin [get_pins -of_objects $macro] {
                if {[get_property $pin is_clock]} {
                    lappend sinks $pin
                }
            }
        }
    }
    set latencies {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            dict set latencies [get_full_name $pin] [expr {$arrival - $source}]
        }
    }
    return $latencies
}

proc extremes {latencies} {
    set sorted [lsort -real -stride 2 -index 1 $latencies]
    return [list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end]]
}

proc check_clock {clock latencies insertion_max skew_max} {
    global corner
    lassign [extremes $latencies] first_pin first max_pin max
    set skew [expr {$max - $first}]
    result "$clock insertion $corner" [expr {$max <= $insertion_max}] \
        "[format %.1f $max] ps at $max_pin, limit [format %.0f $insertion_max] ps"
    result "$clock skew $corner" [expr {$skew <= $skew_max}] \
        "[format %.1f $skew] ps from $first_pin to $max_pin, limit [format %.0f $skew_max] ps"
}

if {[catch {
    load_flat clock_tree
    set ::clock_tree_built 1
    read_sdc constraints/cad_top/func.sdc
    set_propagated_clock [all_clocks]
    if {$no_spef} {
        puts "DEVELOPMENT clocks propagated over the wires that were read"
    }

    # core_clk over both levels
    set core [sink_latencies core_clk]
    foreach level [concat cad_top $partitions] {
        set pattern [expr {$level eq "cad_top" ? "*" : "$level/*"}]
        set own [dict filter $core key $pattern]
        if {$level eq "cad_top"} {
            set own [dict filter $core script {pin latency} { expr {![string match u_port?/* $pin]} }]
        }
        if {![dict size $own]} {
            cannot clock_tree "no core_clk sinks found in $level"
        }
        lassign [extremes $own] - low - high
        puts "INFO core_clk $level: [dict size $own] sinks, [format %.1f $low] to [format %.1f $high] ps"
    }
    check_clock core_clk $core $core_insertion_max $core_skew_max

    # Lane clocks, one tree each
    foreach port {0 1 2 3} {
        foreach lane {0 1 2 3} {
            set clock p${port}_l${lane}_rx_clk
            set own [sink_latencies $clock]
            if {![dict size $own]} {
                cannot clock_tree "no $clock sinks found"
            }
            check_clock $clock $own $lane_insertion_max $lane_skew_max
        }
    }
} message]} {
    cannot clock_tree "stopped: $message"
}
finish clock_tree
