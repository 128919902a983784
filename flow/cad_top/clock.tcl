# ============================================================================
# clock.tcl  Top clock trunk, H-tree and own-sink trees
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/gates.tcl
source flow/lib/clock_balance.tcl

load_stage_corners 3_place {SS FF}
read_checked_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# The estimate takes this layer for every clock net that drives no register.
# It is the trunk's layer at minimum width, so the trunk estimate is slow.
set_wire_rc -clock -layer $trunk_wire_layer

set block [ord::get_db_block]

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
# leave its net until the H-tree reaches them.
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

# The rise north from the root mux runs in the first gap between the
# vertical supply straps of the trunk's layer east of the mux. Along the
# mux's own column, under the strap pair at the die's west edge, its first
# 117 um routed on M3 and took 71.9 ps at SS, against 39.2 ps for the next
# stage of the same length on M6 (run r27).
proc free_column {block layer x} {
    set edges {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[$box getDX] < [$box getDY]} {
                    lappend edges [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {![llength $edges]} {
        error "no vertical $layer straps to find a trunk column between"
    }
    set edges [lsort -integer -index 0 [lsort -unique $edges]]
    set clear [ord::microns_to_dbu 1.0]
    set last [lindex $edges 0 1]
    foreach edge [lrange $edges 1 end] {
        lassign $edge low high
        if {$low - $last > 2 * $clear && ($low + $last) / 2 > $x} {
            return [expr {($low + $last) / 2}]
        }
        set last [expr {max($last, $high)}]
    }
    error "no gap in the $layer straps east of $x"
}

lassign [$root_mux getLocation] root_x root_y
set rise_x [free_column $block $trunk_wire_layer $root_x]
flow_figure trunk_rise_x_um [format %.2f [ord::dbu_to_microns $rise_x]]
set rise [expr {$htree_y - $root_y}]
set trunk_length [expr {$rise + $split_x - $rise_x}]
set segments [expr {int(ceil([ord::dbu_to_microns $trunk_length] / $trunk_repeat))}]
flow_figure trunk_um [format %.0f [ord::dbu_to_microns $trunk_length]]
flow_figure branch_um [format %.0f [ord::dbu_to_microns [expr {[lindex $pins 6] - $split_x + [lindex $pins 7] - $htree_y}]]]

# ----------------------------------------------------------------------------
# Own sinks by region
# ----------------------------------------------------------------------------
# One tree over the whole south region came out deeper than the partitions,
# which then needed delay, and its balancing put 623 delay buffers in one
# column by the root (run r18). The own sinks are split by x at the middles
# between the partition pins, and each region's tree hangs on the H-tree at
# the level of the partition leaves.
set memory_partners [detach_memory_pins [clock_nets_below $root_net]]
set bounds [list [expr {([lindex $pins 0] + [lindex $pins 2]) / 2}] $split_x \
                 [expr {([lindex $pins 4] + [lindex $pins 6]) / 2}]]
set region_sinks {{} {} {} {}}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set region 0
    foreach bound $bounds {
        if {$x >= $bound} {
            incr region
        }
    }
    lset region_sinks $region [concat [lindex $region_sinks $region] [list $iterm]]
}
foreach iterm [concat {*}$region_sinks] {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Repeaters are spread evenly along the path north from the rise column to
# the band and then east to the split, the first one beside the mux.
set net $root_net
set trunk_nets [list $root_net]
for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$index * $trunk_length / $segments}]
    if {$along <= $rise} {
        set x $rise_x
        set y [expr {$root_y + $along}]
    } else {
        set x [expr {$rise_x + $along - $rise}]
        set y $htree_y
    }
    set net [add_clock_buffer core_clk_trunk_[expr {$index + 1}] $trunk_buffer $x $y $net]
    lappend trunk_nets $net
}
flow_figure trunk_repeaters $segments

# ----------------------------------------------------------------------------
# H-tree to the partitions and regions
# ----------------------------------------------------------------------------
set split [add_clock_buffer core_clk_split $trunk_buffer $split_x $htree_y $net]
set west  [add_clock_buffer core_clk_branch_west $trunk_buffer $west_x $htree_y $split]
set east  [add_clock_buffer core_clk_branch_east $trunk_buffer $east_x $htree_y $split]
lappend trunk_nets $split $west $east

set region_nets {}
set free_heads {}
set index 0
foreach port $ports {x y} $pins sinks $region_sinks {
    set branch [expr {$index < 2 ? $west : $east}]
    set leaf [add_clock_buffer core_clk_leaf_$port $trunk_buffer $x $htree_y $branch]
    [[$block findInst $port] findITerm core_clk] connect $leaf
    set region [add_clock_buffer core_clk_region_$index $trunk_buffer $x $htree_y $branch]
    set free {}
    foreach iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            $iterm connect $region
        } else {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            lappend free [list $iterm $sink_x $sink_y]
        }
    }
    set bins [dict create]
    foreach place $free {
        set column [expr {int([ord::dbu_to_microns [lindex $place 1]] / $free_bin)}]
        set row [expr {int([ord::dbu_to_microns [lindex $place 2]] / $free_bin)}]
        dict lappend bins $column,$row $place
    }
    set heads {}
    dict for {key places} $bins {
        lassign [places_centre $places] free_x free_y
        set name core_clk_free_${index}_[llength $heads]
        set head [add_clock_buffer $name $free_buffer $free_x $free_y $region]
        foreach place $places {
            [lindex $place 0] connect $head
        }
        lappend heads [[$block findInst $name] findITerm A]
    }
    lappend free_heads $heads
    lappend region_nets $region
    flow_figure region_${index}_sinks [llength $sinks]
    incr index
}

# ----------------------------------------------------------------------------
# Shift clock to the partitions
# ----------------------------------------------------------------------------
# In shift a partition takes scan_clk at two pins: at core_clk through the
# root mux and the H-tree, and at scan_clk for its lane clock muxes. Its
# shift constraints clock both pins at the same time. Left to the
# placement's repair, the scan_clk net to the partitions was one chain of
# buffers from the port past port 0 to port 3: on the first global route of
# run r35 at FF it reached the four scan_clk pins at 154, 257, 512 and
# 577 ps, where the core_clk pins took scan_clk at 201 to 208 ps, and shift
# hold into the scan inputs of ports 2 and 3 read down to -89.3 ps before
# repair. Read flat, the same skew made the lane flops of port 2 the
# latest shift sinks of the die (run r34: -43.6 ps into
# u_port2/u_lane3.u_read_gray_sync.stage1_q[0], the first flop of a
# partition chain). The scan_clk pins now hang on a second trunk and H-tree
# of the same buffers and layers, from the net behind the port's input
# buffer that feeds the root mux, with a leaf beside each scan_clk pin; its
# rise takes the next free column east of the core_clk trunk's. It keeps
# the default rule: with the core_clk trunk's rule as well, global routing
# ended with 626 overflows on M6 and M7 in the band where both H-trees run
# east of 190 um (first build of run r35 with this tree). Shift runs at
# 100 MHz, and the leaves are balanced on the stage's estimate, which
# knows no rule either.
# The old chain's buffers go with their nets. Each scan leaf is delayed
# below to its partition's core_clk pin once the shift constraints are
# read (end of this stage).
proc scan_clk_source {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# A net left without a load loses its driver, if that is a buffer, and the
# buffer's input net is judged in turn.
proc prune_unloaded {net} {
    set block [ord::get_db_block]
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

set scan_bterm [$block findBTerm scan_clk]
if {$scan_bterm eq "NULL"} {
    error "the top has no scan_clk port"
}
set scan_source [scan_clk_source $scan_bterm]
set scan_pins {}
set old_scan_nets {}
foreach port $ports {
    set iterm [[$block findInst $port] findITerm scan_clk]
    set box [$iterm getBBox]
    lappend scan_pins [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    if {[$iterm getNet] eq "NULL"} {
        error "$port/scan_clk is on no net"
    }
    lappend old_scan_nets [[$iterm getNet] getName]
    $iterm disconnect
}
set scan_split_x [expr {([lindex $scan_pins 2] + [lindex $scan_pins 4]) / 2}]
set scan_west_x  [expr {([lindex $scan_pins 0] + [lindex $scan_pins 2]) / 2}]
set scan_east_x  [expr {([lindex $scan_pins 4] + [lindex $scan_pins 6]) / 2}]
set scan_rise_x  [free_column $block $trunk_wire_layer $rise_x]
set scan_length  [expr {$rise + $scan_split_x - $scan_rise_x}]
set scan_segments [expr {int(ceil([ord::dbu_to_microns $scan_length] / $trunk_repeat))}]
flow_figure scan_trunk_rise_x_um [format %.2f [ord::dbu_to_microns $scan_rise_x]]
flow_figure scan_trunk_um [format %.0f [ord::dbu_to_microns $scan_length]]

set net $scan_source
for {set index 0} {$index < $scan_segments} {incr index} {
    set along [expr {$index * $scan_length / $scan_segments}]
    if {$along <= $rise} {
        set x $scan_rise_x
        set y [expr {$root_y + $along}]
    } else {
        set x [expr {$scan_rise_x + $along - $rise}]
        set y $htree_y
    }
    set net [add_clock_buffer scan_clk_trunk_[expr {$index + 1}] $trunk_buffer $x $y $net]
}
set scan_split [add_clock_buffer scan_clk_split $trunk_buffer $scan_split_x $htree_y $net]
set scan_west  [add_clock_buffer scan_clk_branch_west $trunk_buffer $scan_west_x $htree_y $scan_split]
set scan_east  [add_clock_buffer scan_clk_branch_east $trunk_buffer $scan_east_x $htree_y $scan_split]
set index 0
foreach port $ports {x y} $scan_pins {
    set branch [expr {$index < 2 ? $scan_west : $scan_east}]
    set leaf [add_clock_buffer scan_clk_leaf_$port $trunk_buffer $x $htree_y $branch]
    [[$block findInst $port] findITerm scan_clk] connect $leaf
    incr index
}
# The old nets are found by name, since pruning one can remove another.
set pruned 0
foreach name $old_scan_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr pruned [prune_unloaded $net]
    }
}
flow_figure scan_trunk_repeaters $scan_segments
flow_figure scan_chain_buffers_removed $pruned

# The deck allows no M4 to M7 width that is an even multiple of the layer's
# minimum, and twice the width on M6 left 12 M6.W.3 markers on the trunk
# (run r18). The trunk takes three times the width and twice the spacing.
# The leaf nets, 6 um stubs from the leaf buffers up to the partitions'
# clock pins, keep the default rule: with the trunk's rule, the detailed
# route ended on one M6 spacing marker between u_port0's leaf net and the
# partition's blockage beside its pin, unmended in 60 passes (run r27).
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Region and apb_clk trees
# ----------------------------------------------------------------------------
# Given the nets, the tree builder leaves the trunk as placed. Every gated
# net needs its own entry, and the gated branches are balanced below.
set apb_net ""
foreach iterm [[[$block findBTerm apb_clk] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set apb_net [$output getNet]
        }
    }
}
if {$apb_net eq ""} {
    error "no apb_clk root mux"
}
$apb_net setSigType CLOCK
set tree_nets {}
foreach net [concat $region_nets [list $apb_net]] {
    foreach below [clock_nets_below $net] {
        lappend tree_nets [$below getName]
    }
}
# The region and gated trees take no non-default rule; the trunk and H-tree
# keep clock_trunk (above). With the tree builder's own rule, double spacing
# on the root net of every tree (634 nets), the detailed route's first two
# passes left 36,342 and 9,444 violations in 43 and 61 minutes at 8 threads,
# and its later passes stalled in the request crossbar's strip under the
# partitions, where the most named nets were the gated roots of queue 2's
# places. Without it, on the same placement, they left 31,940 and 6,702 in
# 18 and 16 minutes at 7 threads (run r26). The tree-stage figures are the
# same either way.
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf [lindex $tree_buffers end] \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -apply_ndr none

flow_figure memory_leaf_buffers [attach_memory_pins $memory_partners core_clk_memory]
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_checked_sdc $sdc_func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The ungated flops of a region hang on head buffers in bins of free_bin,
# each in the place of a clock gate, so that they form branches like the
# gated ones. With one head for each region, its tree over the whole region
# came 60 to 100 ps after the gated branches. The target of each region is
# the branch mean that covers branch_share of its flops, because a few
# gated branches of 144 flops came 50 ps after the rest. Inside each
# region, every branch that is early against the target gets delay buffers.
set flop_pins {}
set region_flops {}
set added 0
set step 18.0
foreach net $region_nets heads $free_heads {
    set flops [flops_below $net]
    lappend region_flops $flops
    lappend flop_pins {*}$flops
    set branches [clock_branches [clock_nets_below $net] $heads]
    set ranked {}
    foreach {iterm pins} $branches {
        lappend ranked [list [lindex [arrival_spread $pins] 2] [llength $pins]]
    }
    set covered 0
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry target count
        incr covered $count
        if {$covered >= $branch_share * [llength $flops]} break
    }
    flow_figure region_[expr {[llength $region_flops] - 1}]_branch_target_ps [format "%.1f (%d branches, latest %.1f)" \
        $target [llength $ranked] [tcl::mathfunc::max {*}[lmap entry $ranked {lindex $entry 0}]]]
    lassign [balance_branches $branches $target $branch_gap_min $delay_buffer core_clk_branch_delay_[expr {[llength $region_flops] - 1}]] count measured
    incr added $count
    if {$count} {
        set step $measured
    }
}
flow_figure branch_delay_buffers [format "%d (%.1f ps each)" $added $step]
detailed_placement
estimate_parasitics -placement

# Early flops and late leaves are judged against their own region's mean,
# since the regions are balanced against each other below.
set early 0
set added 0
foreach flops $region_flops index {0 1 2 3} {
    lassign [delay_early_flops $flops $early_flop_margin $step $delay_buffer core_clk_flop_delay_$index] count buffers
    incr early $count
    incr added $buffers
}
flow_figure early_flops "$early ($added delay buffers)"
detailed_placement
estimate_parasitics -placement

set halved 0
foreach flops $region_flops index {0 1 2 3} {
    incr halved [halve_late_leaves $flops $late_leaf_margin core_clk_leaf_half_$index]
}
flow_figure late_leaves_halved $halved
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# A memory's own leaf hangs on the parent of its nearest flop's leaf, above
# the branch delay buffers. Bank 0's pin came 33 ps before the flops around
# it at global route, and it captured the worst setup path (-27.2 ps from
# the miss FIFO, run r19). A memory pin that is early against its region's
# mean gets delay buffers ahead of its leaf.
proc delay_ahead {inst master name} {
    lassign [$inst getLocation] x y
    set input [$inst findITerm A]
    set previous [$input getNet]
    $input disconnect
    $input connect [add_clock_buffer $name $master $x $y $previous]
}
set memory_regions {}
foreach {iterm partner} $memory_partners {
    set box [$iterm getBBox]
    set region 0
    foreach bound $bounds {
        if {([$box xMin] + [$box xMax]) / 2 >= $bound} {
            incr region
        }
    }
    set leaf ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set leaf [$driver getInst]
        }
    }
    lappend memory_regions [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $region $leaf]
}
set memory_delays 0
for {set round 0} {$round < $delay_buffers_max} {incr round} {
    set means [lmap flops $region_flops {lindex [arrival_spread $flops] 2}]
    set changed 0
    foreach entry $memory_regions {
        lassign $entry pin region leaf
        if {$leaf eq "" || ![string match core_clk_memory_* [$leaf getName]]} continue
        if {[lindex $means $region] - [clock_arrival $pin] > $step / 2} {
            incr memory_delays
            delay_ahead $leaf $delay_buffer core_clk_memory_delay_$memory_delays
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
flow_figure memory_delay_buffers $memory_delays
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Region latency
# ----------------------------------------------------------------------------
# Each region's flops must see the clock when the partitions' flops do, which
# is the arrival at the partition pins plus the partition's own latency. A
# region that is early gets delay buffers ahead of its root, and if a region
# is late, the partition leaves get them instead.
set port_pins {}
foreach port $ports {
    lappend port_pins $port/core_clk
}
# The target is fixed before the first buffer. Raised after each round, it
# let the partitions and the regions overtake each other by a whole buffer
# in turn, and twelve rounds put 30 region and 20 leaf delay buffers in and
# the latest partition sink at 667.7 ps (first attempt of run r21).
set partition_mean [expr {[lindex [arrival_spread $port_pins] 2] + $partition_latency}]
set means [lmap flops $region_flops {lindex [arrival_spread $flops] 2}]
set target [tcl::mathfunc::max $partition_mean {*}$means]
flow_figure latency_target_ps [format "%.1f (partitions %.1f, regions %s)" $target $partition_mean \
    [join [lmap mean $means {format %.1f $mean}] " "]]
set region_delays 0
set leaf_delays 0
for {set round 0} {$round < $delay_buffers_max} {incr round} {
    set changed 0
    foreach mean $means index {0 1 2 3} {
        if {$target - $mean > $step / 2} {
            incr region_delays
            delay_ahead [$block findInst core_clk_region_$index] $delay_buffer core_clk_region_delay_$region_delays
            set changed 1
        }
    }
    if {$target - $partition_mean > $step / 2} {
        foreach port $ports {
            incr leaf_delays
            delay_ahead [$block findInst core_clk_leaf_$port] $delay_buffer core_clk_leaf_delay_$leaf_delays
        }
        set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
    set partition_mean [expr {[lindex [arrival_spread $port_pins] 2] + $partition_latency}]
    set means [lmap flops $region_flops {lindex [arrival_spread $flops] 2}]
}
flow_figure region_delay_buffers $region_delays
flow_figure leaf_delay_buffers $leaf_delays
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# APB tree latency
# ----------------------------------------------------------------------------
# In shift both root muxes select scan_clk, and sign-off counts the shift
# port budgets from the mean scan_clk arrival of the top's registers, nearly
# all on the core_clk tree. The APB tree, a hundred flops near its mux, took
# scan_clk at 163 ps at FF against 336 ps at the reference register, and
# apb_prdata and scan_out[35] missed output hold in shift by up to 95.4 ps
# (run r32). Delay buffers between the APB root mux and its tree bring the
# APB flops' mean to that of the top's own core flops. In the functional
# mode the APB domain's port budgets count from its own mean, and its
# crossings are bounded without clock latency, so the delay changes no
# functional check.
set apb_root [$apb_net getFirstOutput]
if {$apb_root eq "NULL"} {
    error "no driver on [$apb_net getName]"
}
lassign [[$apb_root getInst] getLocation] apb_x apb_y
set apb_flops [flops_below $apb_net]
set own_mean [lindex [arrival_spread $flop_pins] 2]
set apb_delays 0
while {1} {
    set apb_mean [lindex [arrival_spread $apb_flops] 2]
    if {$own_mean - $apb_mean <= $step / 2} break
    if {$apb_delays >= $apb_delay_buffers_max} {
        error [format "the APB flops' mean clock arrival is %.1f ps, %.1f ps before the own flops' after %d delay buffers" \
            $apb_mean [expr {$own_mean - $apb_mean}] $apb_delays]
    }
    set loads {}
    foreach iterm [$apb_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    incr apb_delays
    set delayed [add_clock_buffer apb_clk_root_delay_$apb_delays $delay_buffer $apb_x $apb_y $apb_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    estimate_parasitics -placement
}
flow_figure apb_root_delay_buffers $apb_delays
flow_figure apb_against_own_mean_ps [format "%.1f against %.1f" $apb_mean $own_mean]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains are stitched after global placement, before the tree, along a
# serpentine that does not know the clock. On run r22's global route, 8,685
# of the 11,861 links traced from flop to flop joined two flops on different
# leaf nets, and hold repair had put 3,721 buffers on them and none on a
# link within one leaf: 78% of the top's 4,779 hold buffers, packed at up to
# 95% local density in u_tgt_out's cluster east of the banks and in the
# strip below them, where detailed routing spent its time (run r25). Once
# the tree stands, each domain is stitched again leaf by leaf: the leaves in
# a serpentine of their centres through bands of leaf_band, and each leaf's
# elements in the band's direction, so that about one link a leaf crosses
# to another. The chains keep their ports, their port buffers and their
# equal lengths, and a synchronizer's stages stay together, first stage
# ahead.
source flow/lib/scan.tcl
set leaf_band 15.0

# The net that the port's input buffers lead to, and the pin that the last
# element drives: the input of the port's output buffers, or the port.
proc chain_head_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

proc chain_tail_pin {bterm} {
    set pin $bterm
    set net [$bterm getNet]
    while {1} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads + [llength [$net getBTerms]] != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
    return $pin
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc leaf_stitch {} {
    global scan_chains leaf_band
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $leaf_band]

    foreach {clock chains} $scan_chains {
        set members($clock) {}
    }
    set stage2 {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match DFFASRHQN* $master]} continue
        set clocks {}
        foreach port [scan_net_sources [[$inst findITerm CLK] getNet]] {
            if {[dict exists $scan_chains $port]} {
                lappend clocks $port
            }
        }
        if {[llength $clocks] != 1} {
            error "flop [$inst getName] is clocked from {$clocks}, not from one chain clock"
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*)\.stage2_q((?:\[[0-9]+\])?)} $name -> path bit]} {
            dict set stage2 "$path.stage2_q$bit" $inst
            continue
        }
        lappend members([lindex $clocks 0]) $inst
    }

    set across 0
    set links 0
    foreach {clock chains} $scan_chains {
        # Units by leaf: a synchronizer's first stage brings its second.
        set leaves [dict create]
        foreach inst $members($clock) {
            set unit [list $inst]
            if {[regexp {^(.*)\.stage1_q((?:\[[0-9]+\])?)} [string map {\\ {}} [$inst getName]] -> path bit]} {
                set key "$path.stage2_q$bit"
                if {![dict exists $stage2 $key]} {
                    error "synchronizer stage [$inst getName] has no second stage"
                }
                lappend unit [dict get $stage2 $key]
                dict unset stage2 $key
            }
            dict lappend leaves [leaf_of $inst] $unit
        }
        set keyed {}
        dict for {leaf units} $leaves {
            set xs 0.0
            set ys 0.0
            foreach unit $units {
                lassign [[lindex $unit 0] getLocation] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
            }
            set cx [expr {$xs / [llength $units]}]
            set row [expr {int($ys / [llength $units] / $band)}]
            lappend keyed [list $row [expr {$row % 2 ? -$cx : $cx}] $leaf]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
            lassign $entry row along leaf
            set placed {}
            foreach unit [dict get $leaves $leaf] {
                lassign [[lindex $unit 0] getLocation] x y
                lappend placed [list [expr {$row % 2 ? -$x : $x}] $y $unit]
            }
            foreach item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
                lappend ordered {*}[lindex $item 2]
            }
        }

        # Equal slices, with a synchronizer pair never split between chains
        set count [llength $chains]
        set length [expr {int(ceil([llength $ordered] / double($count)))}]
        set start 0
        foreach chain $chains {
            set end [expr {min($start + $length, [llength $ordered])}]
            while {$end < [llength $ordered] && [regexp {\.stage2_q} [[lindex $ordered $end] getName]]} {
                incr end
            }
            set elements [lrange $ordered $start [expr {$end - 1}]]
            restitch_chain $chain $elements
            for {set i 1} {$i < [llength $elements]} {incr i} {
                incr links
                if {[leaf_of [lindex $elements $i]] ne [leaf_of [lindex $elements $i-1]]} {
                    incr across
                }
            }
            flow_figure scan_chain_${chain}_flops [llength $elements]
            set start $end
        }
    }
    if {[dict size $stage2]} {
        error "second stages without a first: [dict keys $stage2]"
    }
    flow_figure scan_links_across_leaves "$across of $links"
    flow_figure scan_link_buffers_removed [remove_unloaded_buffers]
}

proc restitch_chain {chain elements} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan chain $chain has no scan_in or scan_out port"
    }
    set previous [chain_head_net $input]
    set tail [chain_tail_pin $output]
    foreach inst $elements {
        set scan_in [scan_input_pin $inst]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail disconnect
    $tail connect $previous
}

# Buffers that drove only scan inputs of the old order are left without a
# load, and so are the buffers ahead of them.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                lappend found $inst
            }
        }
        if {![llength $found]} break
        foreach inst $found {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}

leaf_stitch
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
flow_figure port_pin_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]]
foreach flops $region_flops index {0 1 2 3} {
    lassign [arrival_spread $flops] low high mean
    flow_figure region_${index}_latency_ps [format "%.1f to %.1f, mean %.1f" $low $high $mean]
}
set memory_pins {}
foreach {iterm partner} $memory_partners {
    lappend memory_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
lassign [arrival_spread $flop_pins] own_min own_max own_mean
lassign [arrival_spread $memory_pins] memory_min memory_max memory_mean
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
# ----------------------------------------------------------------------------
# Shift clock: scan leaves against the core_clk pins
# ----------------------------------------------------------------------------
# The functional constraints stay loaded, with the shift mode's clock and
# test controls set over them (the shift SDC itself cannot be read over
# them: OpenSTA cannot replace an input delay with a reference pin), and
# the partitions' scan_clk pins, which they hold low, freed; nothing after
# this section times the functional mode. A scan leaf whose partition takes scan_clk at its
# scan_clk pin earlier than at its core_clk pin gets delay buffers ahead of
# it, each worth the branch step, until the two lie within half a step.
proc scan_pin_gaps {ports} {
    set gaps {}
    foreach port $ports {
        set core [clock_arrival $port/core_clk]
        set scan [clock_arrival $port/scan_clk]
        if {$core == -Inf || $scan == -Inf} {
            error "scan_clk reaches $port/core_clk at $core ps and $port/scan_clk at $scan ps in shift"
        }
        lappend gaps [expr {$core - $scan}]
    }
    return $gaps
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
unset_case_analysis [get_pins u_port*/scan_clk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
flow_figure scan_pin_gaps_before_ps [join [lmap gap [scan_pin_gaps $ports] {format %.1f $gap}] " "]
set scan_delays 0
for {set round 0} {$round < $delay_buffers_max} {incr round} {
    set changed 0
    foreach port $ports gap [scan_pin_gaps $ports] {
        if {$gap > $step / 2} {
            incr scan_delays
            delay_ahead [$block findInst scan_clk_leaf_$port] $delay_buffer scan_clk_leaf_delay_$scan_delays
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
flow_figure scan_leaf_delay_buffers $scan_delays
foreach port $ports gap [scan_pin_gaps $ports] {
    flow_figure scan_clk_pin_${port}_ps [format "%.1f (core_clk pin %.1f, gap %.1f)" \
        [clock_arrival $port/scan_clk] [clock_arrival $port/core_clk] $gap]
}
detailed_placement
check_placement -verbose

write_db $out/4_1_cts.odb
