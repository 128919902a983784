# ============================================================================
# clock.tcl  Top clock trunk, H-tree and own-sink trees
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/gates.tcl

load_stage 3_place
read_checked_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Case analysis holds scan_en and scan_mode, so placement repair treated
# their nets as constants and left 11,600 loads on one driver, with slews of
# microseconds. They are buffered with the case analysis lifted.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# The estimate takes this layer for every clock net that drives no register.
# It is the trunk's layer at minimum width, so the trunk estimate is slow.
set_wire_rc -clock -layer $trunk_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc add_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Every clock net at and below a net, through clock gates and other
# combinational cells, up to registers, memories and partitions.
proc clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_nets_below [$output getNet]]
            }
        }
    }
    return $nets
}

# Register clock pins at and below a net, memories left out.
proc flops_below {net} {
    set pins {}
    foreach below [clock_nets_below $net] {
        foreach iterm [$below getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# Late arrival of the rising clock at a pin, in ps.
proc clock_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set latest -Inf
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e12}]
}

proc arrival_spread {pins} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        lappend times [clock_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Middle of a list of {iterm x y} entries.
proc places_centre {places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 1]}]
        set y [expr {$y + [lindex $place 2]}]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Mean clock arrival of each branch, given as entry pin and flop pins.
proc branch_means {branches} {
    set means {}
    foreach {iterm pins} $branches {
        lappend means [lindex [arrival_spread $pins] 2]
    }
    return $means
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
prepare_clock_gates $clock_gate $clock_gate_and

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------
# The partition's timing view gives the earliest and latest clock tree path
# from its core_clk pin to a sink, and the midpoint stands for its mean.
set views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build"}]
set view_file $views/cad_port/cad_port_SS.lib
if {![file exists $view_file]} {
    error "$view_file is missing, so the partition latency is unknown"
}
set handle [open $view_file]
set view [read $handle]
close $handle
set start [string first {pin("core_clk")} $view]
set clock_pin [string range $view $start [string first {pin(} $view [expr {$start + 1}]]]
set tree_path {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
if {$start < 0 ||
    ![regexp [format $tree_path min] $clock_pin -> view_min] ||
    ![regexp [format $tree_path max] $clock_pin -> view_max]} {
    error "$view_file gives no clock tree path at core_clk"
}
set partition_latency [expr {($view_min + $view_max) / 2}]
flow_figure partition_latency_ps [format "%.1f (view %.1f to %.1f)" $partition_latency $view_min $view_max]

# ----------------------------------------------------------------------------
# Root and sinks
# ----------------------------------------------------------------------------
# The floorplan fixed the root mux at the southwest corner. The partitions
# leave its net until the trunk reaches them, so that the tree builder sees
# the top's own sinks alone.
set ports {u_port0 u_port1 u_port2 u_port3}
set root_net [[[$block findInst u_port0] findITerm core_clk] getNet]
set root_mux ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_mux [$iterm getInst]
    }
}
if {$root_mux eq ""} {
    error "no driver on [$root_net getName]"
}
$root_net setSigType CLOCK

foreach port $ports {
    [[$block findInst $port] findITerm core_clk] disconnect
}

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them far
# ahead of the flops. Each memory clock pin leaves its net for the build and
# then joins the tree at the level of the nearest flop that shared that net.
set partners {}
foreach net [clock_nets_below $root_net] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best Inf
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
            lassign [[$sink getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $sink
            }
        }
        if {$nearest eq ""} {
            error "no flop shares the clock net of [[$iterm getInst] getName]"
        }
        lappend partners $iterm $nearest
    }
}
foreach {iterm partner} $partners {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Own-sink and apb_clk trees
# ----------------------------------------------------------------------------
# With the partitions cut off, the core_clk tree holds the top's own sinks
# alone.
clock_tree_synthesis \
    -root_buf [lindex $tree_buffers end] \
    -buf_list $tree_buffers \
    -sink_clustering_enable

# A memory on the flop's leaf net would make that net late, so each memory
# gets a leaf buffer of its own beside the flop's, fed from the same net.
set index 0
foreach {iterm partner} $partners {
    set leaf [$partner getNet]
    set parent ""
    foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set parent [[[$driver getInst] findITerm A] getNet]
            set leaf_master [[[$driver getInst] getMaster] getName]
        }
    }
    if {$parent eq ""} {
        $iterm connect $leaf
        continue
    }
    lassign [[$partner getInst] getLocation] x y
    incr index
    set own_leaf [add_clock_buffer core_clk_memory_$index $leaf_master $x $y $parent]
    $iterm connect $own_leaf
}

# The tree's top buffers leave the root net and later hang on one own root
# beside the root mux, where the delay buffers go.
set own_tops {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend own_tops $iterm
        $iterm disconnect
    }
}
flow_figure own_tree_tops [llength $own_tops]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# The H-tree runs along the band htree_drop below the partitions' south edge.
# Its split lies at the middle of the die, between ports 1 and 2.
set pins {}
foreach port $ports {
    set box [[[$block findInst $port] findITerm core_clk] getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
}
set htree_y [expr {[lindex $pins 1] - [ord::microns_to_dbu $htree_drop]}]
set split_x [expr {([lindex $pins 2] + [lindex $pins 4]) / 2}]
set west_x  [expr {([lindex $pins 0] + [lindex $pins 2]) / 2}]
set east_x  [expr {([lindex $pins 4] + [lindex $pins 6]) / 2}]

lassign [$root_mux getLocation] root_x root_y
set rise [expr {$htree_y - $root_y}]
set trunk_length [expr {$rise + $split_x - $root_x}]
set segments [expr {int(ceil([ord::dbu_to_microns $trunk_length] / $trunk_repeat))}]
flow_figure trunk_um [format %.0f [ord::dbu_to_microns $trunk_length]]
flow_figure branch_um [format %.0f [ord::dbu_to_microns [expr {[lindex $pins 6] - $split_x + [lindex $pins 7] - $htree_y}]]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Repeaters are spread evenly along the path north from the root mux to the
# band and then east to the split, the first one beside the mux.
set net $root_net
set trunk_nets [list $root_net]
for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$index * $trunk_length / $segments}]
    if {$along <= $rise} {
        set x $root_x
        set y [expr {$root_y + $along}]
    } else {
        set x [expr {$root_x + $along - $rise}]
        set y $htree_y
    }
    set net [add_clock_buffer core_clk_trunk_[expr {$index + 1}] $trunk_buffer $x $y $net]
    lappend trunk_nets $net
}
set trunk_end $net
flow_figure trunk_repeaters $segments

# ----------------------------------------------------------------------------
# H-tree to the partitions
# ----------------------------------------------------------------------------
set split [add_clock_buffer core_clk_split $trunk_buffer $split_x $htree_y $trunk_end]
set west  [add_clock_buffer core_clk_branch_west $trunk_buffer $west_x $htree_y $split]
set east  [add_clock_buffer core_clk_branch_east $trunk_buffer $east_x $htree_y $split]
lappend trunk_nets $split $west $east

set index 0
foreach port $ports {x y} $pins {
    set branch [expr {$index < 2 ? $west : $east}]
    set leaf [add_clock_buffer core_clk_leaf_$port $trunk_buffer $x $htree_y $branch]
    [[$block findInst $port] findITerm core_clk] connect $leaf
    lappend trunk_nets $leaf
    incr index
}

create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Own root
# ----------------------------------------------------------------------------
# Hung at the split, the own flops came out about 75 ps behind the
# partitions' flops, because the own tree is deeper than the partition's.
# The own root therefore takes the clock at the root mux, ahead of the trunk.
set own_root [add_clock_buffer core_clk_own $trunk_buffer $root_x $root_y $root_net]
foreach iterm $own_tops {
    $iterm connect $own_root
}
set own_nets [clock_nets_below $own_root]

# Flops (gated ones too) and memory clock pins, for the figures
set flop_pins {}
set memory_pins {}
foreach net $own_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend memory_pins $name
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend flop_pins $name
        }
    }
}
flow_figure own_clock_nets [llength $own_nets]
flow_figure own_flops [llength $flop_pins]
flow_figure own_memories [llength $memory_pins]

detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_checked_sdc $sdc_func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder misjudges the gated branches, whose means come out up to
# 70 ps either side of the ungated flops. A branch is the tree below one
# clock gate, or a top of the tree with no gate below it. Delay buffers go
# in front of every branch that is early against the latest one. The first
# round adds one buffer to measure its delay, and the later rounds add what
# is left of each gap.
set branches {}
foreach net $own_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set pins [flops_below [[[$iterm getInst] findITerm GCLK] getNet]]
        if {[llength $pins]} {
            lappend branches $iterm $pins
        }
    }
}
set gated_branches [expr {[llength $branches] / 2}]
foreach iterm $own_tops {
    set top_output ""
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set top_output [$output getNet]
        }
    }
    set gated 0
    foreach net [clock_nets_below $top_output] {
        foreach sink [$net getITerms] {
            if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
                set gated 1
            }
        }
    }
    if {!$gated} {
        lappend branches $iterm [flops_below $top_output]
    }
}
flow_figure own_branches "[expr {[llength $branches] / 2}] ($gated_branches gated)"

set step 0.0
set added 0
for {set round 0} {$round < 4} {incr round} {
    set means [branch_means $branches]
    set latest [tcl::mathfunc::max {*}$means]
    set plan {}
    set count 0
    foreach {iterm pins} $branches mean $means {
        set gap [expr {$latest - $mean}]
        if {$round == 0} {
            set buffers [expr {$gap > $branch_gap_min ? 1 : 0}]
        } elseif {$round == 1} {
            set buffers [expr {int($gap / $step)}]
        } else {
            set buffers [expr {int(round($gap / $step))}]
        }
        if {$buffers > 0} {
            lappend plan $iterm $pins $buffers $mean
            incr count $buffers
        }
    }
    if {$count == 0} break

    foreach {iterm pins buffers mean} $plan {
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        $iterm disconnect
        for {set index 0} {$index < $buffers} {incr index} {
            incr added
            set net [add_clock_buffer core_clk_branch_delay_$added $delay_buffer $x $y $net]
        }
        $iterm connect $net
    }
    estimate_parasitics -placement

    if {$round == 0} {
        set change 0.0
        foreach {iterm pins buffers mean} $plan {
            set change [expr {$change + [lindex [arrival_spread $pins] 2] - $mean}]
        }
        set step [expr {max(5.0, $change / $count)}]
    }
}
flow_figure branch_delay_buffers [format "%d (%.1f ps each)" $added $step]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early flops
# ----------------------------------------------------------------------------
# The tree builder leaves a few flops on shallower leaves. Each flop more
# than early_flop_margin ahead of the own mean gets delay buffers of its own,
# at the delay per buffer measured above.
set own_mean [lindex [arrival_spread $flop_pins] 2]
set early_flops {}
foreach pin $flop_pins {
    set lead [expr {$own_mean - [clock_arrival $pin]}]
    if {$lead > $early_flop_margin} {
        lappend early_flops $pin [expr {$step > 0 ? max(1, int(round($lead / $step))) : 1}]
    }
}
set added 0
foreach {pin buffers} $early_flops {
    set inst [$block findInst [file dirname $pin]]
    set clock [$inst findITerm [file tail $pin]]
    set net [$clock getNet]
    lassign [$inst getLocation] x y
    $clock disconnect
    for {set index 0} {$index < $buffers} {incr index} {
        incr added
        set net [add_clock_buffer core_clk_flop_delay_$added $delay_buffer $x $y $net]
    }
    $clock connect $net
}
flow_figure early_flops "[expr {[llength $early_flops] / 2}] ($added delay buffers)"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------
# A leaf net that spans a wide area can hold flops more than late_leaf_margin
# behind the own mean. Its buffer moves to the middle of the nearer half of
# its flops, and a copy fed from the same net drives the farther half.
set own_mean [lindex [arrival_spread $flop_pins] 2]
set late_nets {}
foreach pin $flop_pins {
    if {[clock_arrival $pin] - $own_mean > $late_leaf_margin} {
        set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
        if {$net ni $late_nets} {
            lappend late_nets $net
        }
    }
}
set halved 0
foreach net $late_nets {
    set driver ""
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend places [list $iterm $x $y]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $places] < 2} continue

    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set places [lsort -integer -index [expr {$wide ? 1 : 2}] $places]
    set half [expr {[llength $places] / 2}]
    set near [lrange $places 0 [expr {$half - 1}]]
    set far [lrange $places $half end]

    lassign [places_centre $near] x y
    $driver setLocation $x $y
    lassign [places_centre $far] x y
    incr halved
    set twin [add_clock_buffer core_clk_leaf_half_$halved [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet]]
    foreach place $far {
        set iterm [lindex $place 0]
        $iterm disconnect
        $iterm connect $twin
    }
}
flow_figure late_leaves_halved $halved
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Own-sink latency
# ----------------------------------------------------------------------------
# The own flops must see the clock when the partitions' flops do, which is
# the arrival at the partition pins plus the partition's own latency. Delay
# buffers go in front of the own root, or of the split when the own flops are
# late, one at a time, while that brings the means closer.
set port_pins {}
foreach port $ports {
    lappend port_pins $port/core_clk
}
set own_inst [$block findInst core_clk_own]
set split_inst [$block findInst core_clk_split]
set gap [expr {[lindex [arrival_spread $port_pins] 2] + $partition_latency - [lindex [arrival_spread $flop_pins] 2]}]
set step 0.0
set delays 0
set trunk_delays 0
while {abs($gap) > $step / 2 && $delays + $trunk_delays < $delay_buffers_max} {
    if {$gap > 0} {
        incr delays
        set inst $own_inst
        set name core_clk_delay_$delays
    } else {
        incr trunk_delays
        set inst $split_inst
        set name core_clk_trunk_delay_$trunk_delays
    }
    lassign [$inst getLocation] x y
    set input [$inst findITerm A]
    set previous [$input getNet]
    $input disconnect
    $input connect [add_clock_buffer $name $delay_buffer $x $y $previous]
    estimate_parasitics -placement
    set last $gap
    set gap [expr {[lindex [arrival_spread $port_pins] 2] + $partition_latency - [lindex [arrival_spread $flop_pins] 2]}]
    set step [expr {abs($last - $gap)}]
}
flow_figure trunk_delay_buffers $trunk_delays
flow_figure own_delay_buffers $delays
flow_figure own_balance_gap_ps [format "%.1f (last buffer %.1f)" $gap $step]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
sta::worst_slack_cmd max
set port_times {}
foreach pin $port_pins {
    set time [clock_arrival $pin]
    lappend port_times $time
    flow_figure insertion_ps_[lindex [split $pin /] 0] [format %.1f $time]
}
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / 4}]
lassign [arrival_spread $flop_pins] own_min own_max own_mean
lassign [arrival_spread $memory_pins] memory_min memory_max memory_mean
flow_figure port_pin_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]]
flow_figure own_flop_latency_ps [format "%.1f to %.1f, mean %.1f" $own_min $own_max $own_mean]
flow_figure own_memory_latency_ps [format "%.1f to %.1f" $memory_min $memory_max]
flow_figure partition_sink_mean_ps [format %.1f [expr {$port_mean + $partition_latency}]]
flow_figure own_minus_partition_ps [format %.1f [expr {$own_mean - $port_mean - $partition_latency}]]
flow_figure latest_partition_sink_ps [format %.1f [expr {[tcl::mathfunc::max {*}$port_times] + $view_max}]]

set apb_pins {}
foreach pin [all_registers -clock apb_clk -clock_pins] {
    lappend apb_pins [get_full_name $pin]
}
lassign [arrival_spread $apb_pins] apb_min apb_max apb_mean
flow_figure apb_flop_latency_ps [format "%.1f to %.1f, skew %.1f" $apb_min $apb_max [expr {$apb_max - $apb_min}]]

report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt
report_setup_figures cts
check_constrained $reports/4_cts_check_setup.txt
write_db $out/4_1_cts.odb
