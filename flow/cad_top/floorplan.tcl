# ============================================================================
# floorplan.tcl  Top outline, partitions, memories, pins and power grid
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/grid.tcl
source flow/lib/scan.tcl

read_views SS
read_verilog $out/1_synth.v
link_design $design
barred_cells
scan_swap

set block [ord::get_db_block]

# Instances of one master, in name order.
proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set partition [[ord::get_db] findMaster cad_port]
set w_p [ord::dbu_to_microns [$partition getWidth]]
set h_p [ord::dbu_to_microns [$partition getHeight]]

# Partition origins are multiples of the M5 pitch, so that every partition
# pin lands on a top track, and the pitch keeps the channels equal.
set m5_pitch        0.048
set partition_pitch [expr {ceil(($w_p + $partition_channel) / $m5_pitch) * $m5_pitch}]
set partition_left  [expr {ceil($partition_edge / $m5_pitch) * $m5_pitch}]
set die_width  [format %.3f [expr {ceil((2 * $partition_left + 3 * $partition_pitch + $w_p) / $site_step) * $site_step}]]
set die_height [format %.3f [expr {$die_width / 2}]]
set core_rows  [expr {int(($die_height - 2 * $core_margin) / $row_pitch)}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$core_margin + $core_rows * $row_pitch}]]
source $kit_dir/openRoad/make_tracks.tcl

set south_region [expr {$die_height - $h_p - $partition_top_gap}]
flow_figure partition_um        "$w_p x $h_p"
flow_figure die_um              "$die_width x $die_height"
flow_figure south_region_um     [format %.1f $south_region]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Four copies in a row, 2 um below the north edge, port 0 westmost.
set ports [instances_of cad_port]
set partition_y [snap [expr {$die_height - $partition_top_gap - $h_p}] $row_pitch]
set index 0
foreach name $ports {
    set x [format %.3f [expr {$partition_left + $index * $partition_pitch}]]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
    incr index
}
set band_bottom [expr {$partition_y - $band_height}]

# ----------------------------------------------------------------------------
# Cache banks
# ----------------------------------------------------------------------------
# One row in the middle of the region below the band. The banks are mirrored
# in pairs, so that the pins of both banks of a pair face one logic channel
# with their address and output registers. Pins are on the west edge in R0.
set banks      [instances_of fakeram_256x128]
set bank_width 16.72
set bank_tall  84.0
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width  [expr {4 * $pair_width + 3 * $bank_pair_gap}]
set row_left   [snap [expr {($die_width - $row_width) / 2}] $site_step]
set bank_y     [snap [expr {($band_bottom - $bank_tall) / 2}] $row_pitch]

set index 0
foreach name $banks {
    set pair [expr {$index / 2}]
    set pair_left [expr {$row_left + $pair * ($pair_width + $bank_pair_gap)}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list [snap $pair_left $site_step] $bank_y] -orientation MY
    } else {
        set x [snap [expr {$pair_left + $bank_width + $bank_channel}] $site_step]
        place_macro -macro_name $name -location [list $x $bank_y] -orientation R0
    }
    incr index
}
flow_figure banks_placed [llength $banks]

# ----------------------------------------------------------------------------
# Tag copies
# ----------------------------------------------------------------------------
# Copy A (the first two in name order) stands west of the bank row below
# ports 0 and 1, copy B east of it below ports 2 and 3. Each copy is a column
# of its two ways, a small gap apart, with the pins facing the banks.
set tags      [instances_of fakeram7_256x32]
set tag_width 8.36
set tag_tall  42.0
set copy_a_x  [snap [expr {$row_left - $tag_gap - $tag_width}] $site_step]
set copy_b_x  [snap [expr {$row_left + $row_width + $tag_gap}] $site_step]

set index 0
foreach name $tags {
    set y [expr {$bank_y + ($index % 2) * ($tag_tall + $tag_stack_gap)}]
    if {$index < 2} {
        place_macro -macro_name $name -location [list $copy_a_x $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list $copy_b_x $y] -orientation R0
    }
    incr index
}
flow_figure tags_placed [llength $tags]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps: layer, width, spacing, pitch and offset (um)
#
# The top's static drop was 5.22% on VDD and 5.76% on VSS at SS with M8 and
# M9 straps every 25 um and each bump fed at one point (run r27), against
# its 2% share, worst over the bank row. Read again by sign-off on copies
# of that routed top with each bump fed as a 16 um pad over the rails of
# its net beneath it (scripts/bump_sources.py), the drop was 2.65% / 3.11%
# with straps every 25 um, 1.73% / 1.88% every 12.5 um and 1.19% / 1.24%
# every 6.25 um (run r28). M8 and M9 carry no signals, so the mesh takes
# the 6.25 um pitch, which leaves room for the drop of a layout that
# differs from run r27's.
set straps {
    {M5  0.120  0.072   5.40  0.60}
    {M6  0.288  0.096   5.40  0.60}
    {M7  0.544  0.128  10.80  2.00}
    {M8  1.600  0.400   6.25  5.00}
    {M9  1.600  0.400   6.25  5.00}
}

# V6 and V8 cuts at the default pitch break the deck's cut spacing.
set connections {
    {M2 M5}
    {M5 M6}
    {M6 M7 0.078}
    {M7 M8}
    {M8 M9 0.114}
}

# The partitions' M6 supply pins are joined from the M7 straps above them,
# and the memories' rails are M4 straps, joined from M5.
set macro_grids {
    {partitions cad_port                          {{M6 M7 0.078}}}
    {memories   {fakeram_256x128 fakeram7_256x32} {{M4 M5}}}
}

power_grid $supply_layer $straps $connections $macro_grids

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The lane nets pass straight through and are kept from port buffering,
# because the 2 um above the partitions has no room for a thousand buffers.
foreach name $ports {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match l*_rx_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
}

place_pin_order flow/cad_top/pins.order

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The core_clk root mux is fixed at the southwest corner beside its pin, so
# that the clock trunk starts there. It is found as the driver of the net at
# the partitions' core_clk pins, because synthesis leaves it no name of its
# own. The first free site from root_site eastward avoids the taps.
set root_net [[[$block findInst [lindex $ports 0]] findITerm core_clk] getNet]
set root_mux ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_mux [$iterm getInst]
    }
}
if {$root_mux eq ""} {
    error "no driver on [$root_net getName]"
}

# Fixes a cell at the first free site from (x, y) um eastward, in the row
# that holds y, with the row's orientation.
proc fix_at_free_site {block inst x y} {
    global row_pitch site_step core_margin
    set site_y [ord::microns_to_dbu [snap [expr {$y - $core_margin}] $row_pitch]]
    set site_y [expr {$site_y + [ord::microns_to_dbu $core_margin]}]
    set site_x [ord::microns_to_dbu [snap $x $site_step]]
    set orient ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $site_y} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "no row at y = $y um for [$inst getName]"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set step [ord::microns_to_dbu $site_step]
    set blocked 1
    while {$blocked} {
        set blocked 0
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$other getBBox]
            if {[$box xMin] < $site_x + $width && $site_x < [$box xMax] &&
                [$box yMin] < $site_y + $height && $site_y < [$box yMax]} {
                set site_x [expr {$site_x + $step}]
                set blocked 1
                break
            }
        }
    }
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    return [list [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y]]
}

lassign [fix_at_free_site $block $root_mux {*}$root_site] root_x root_y
flow_figure clock_root "[$root_mux getName] at $root_x $root_y"

# ----------------------------------------------------------------------------
# Reset pipeline
# ----------------------------------------------------------------------------
# Each partition's core reset leaves the last stage of its own pipeline
# chain (cad_clk_rst), and the chains exist so that each can stand by its
# unit. Placed freely, port 3's last stage stood at the west end beside the
# synchronizer, and read flat its path into u_port3's deskew missed setup
# by 34.4 ps at SS on 330 ps of wire and buffers across the die (run r27).
# The last stage of each partition's chain is fixed below the partition's
# core_rst_n pin, in the band, and the placer keeps the stage before it
# between the synchronizer and there.
foreach name $ports {
    set index [string range $name end end]
    set flop [$block findInst [format {u_clk_rst.g_pipe\[%s\].stage_q\[1\]$_DFF_PN0_} $index]]
    if {$flop eq "NULL"} {
        error "no last reset pipeline stage for $name"
    }
    set pin [[[$block findInst $name] findITerm core_rst_n] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [$pin yMin]]
    flow_figure reset_stage_$index "[fix_at_free_site $block $flop $pin_x [expr {$pin_y - $reset_stage_drop}]]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros {cad_port R0 fakeram_256x128 {MY R0} fakeram7_256x32 {MY R0}}
check_supplies

write_db $out/2_floorplan.odb
