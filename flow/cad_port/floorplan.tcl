# ============================================================================
# floorplan.tcl  Partition outline, macros, pins, taps and power grid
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is the one fixed at RTL freeze, at 52% utilization of the
# cells then. Later RTL keeps it, and the utilization that it gives is
# reported. The core stands back from the die edge so that the outer rails
# are whole and the pins have room.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set south_region [expr {2 * $die_width + 14 - $die_height}]
if {$south_region < $south_region_min} {
    error "the top's south region is [format %.1f $south_region] um, under $south_region_min um"
}
set lane_strip [expr {$die_width / 4}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

flow_figure synth_cell_area_um2 [format %.1f $cell_area]
flow_figure macro_area_um2      [format %.1f $macro_area]
flow_figure die_width_um        [format %.3f $die_width]
flow_figure die_height_um       [format %.3f $die_height]
flow_figure top_south_region_um [format %.1f $south_region]
flow_figure start_utilization_pct \
    [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Both files face one channel at the middle of the south half, where the
# retire funnel and output assembly sit. Pins are on the west edge in R0, so
# the western file is mirrored.
set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend files [$inst getName]
    }
}
set files [lsort $files]
if {[llength $files] != 2} {
    error "expected two fakeregfile_64x64 instances, found [llength $files]"
}

set file_width 8.36
set middle     [expr {$die_width / 2}]
set file_y     [expr {$core_margin + round($macro_base / $row_pitch) * $row_pitch}]
set west_x     [expr {round(($middle - $macro_channel / 2 - $file_width) / $site_step) * $site_step}]
set east_x     [expr {round(($middle + $macro_channel / 2) / $site_step) * $site_step}]

place_macro -macro_name [lindex $files 0] -location [list $west_x $file_y] -orientation MY
place_macro -macro_name [lindex $files 1] -location [list $east_x $file_y] -orientation R0

# ----------------------------------------------------------------------------
# Lane strips
# ----------------------------------------------------------------------------
# The rx flops of each lane (capture, buffer, write pointer and the rx side
# of its synchronizers) are fenced in a strip under the lane's own pins, so
# that each lane clock tree stays inside its strip. The global placer reads
# every placement blockage as fixed area inside every fence and then
# diverges (GPL-0305), so the macro halos are left to the cut rows.
set strip_top    [expr {$die_height - $core_margin}]
set strip_bottom [expr {$strip_top - round($lane_strip_height / $row_pitch) * $row_pitch}]
for {set lane 0} {$lane < 4} {incr lane} {
    set region [odb::dbRegion_create $block lane${lane}_rx]
    set left  [expr {max($core_margin, $lane * $lane_strip)}]
    set right [expr {min($die_width - $core_margin, ($lane + 1) * $lane_strip)}]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $strip_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $strip_top]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region lane${lane}_rx]

    set members 0
    foreach inst [$block getInsts] {
        foreach name $lane_rx_cells {
            if {[string match "u_lane${lane}.${name}*" [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }

    # The buffer's read mux joins the strip too, so that one block of data
    # leaves the strip rather than all eight entries.
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match "u_lane${lane}.read_data_q*" [$inst getName]]} {
            set mux_net [[$inst findITerm D] getNet]
            if {$mux_net ne "NULL"} {
                lappend nets $mux_net
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr members
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    flow_figure lane${lane}_strip_cells $members
}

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
set straps {
    {M5  0.120  0.072  2.16  0.60}
    {M6  0.288  0.096  2.16  0.60}
}
set connections {{M2 M5} {M5 M6}}

# The register files' rails are M4 straps across the macro, joined from M5.
set macro_grids {
    {files fakeregfile_64x64 {{M4 M5}}}
}

power_grid $supply_layer $straps $connections $macro_grids

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
place_pin_order flow/cad_port/pins.order

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros {fakeregfile_64x64 {MY R0}}
check_supplies
read_checked_sdc $sdc_func
check_constrained $reports/2_floorplan_check_setup.txt

# ----------------------------------------------------------------------------
# Areas for the floorplan check
# ----------------------------------------------------------------------------
set handle [open $reports/floorplan.json w]
puts $handle [format {{"synth_cell_area_um2": %.3f, "macro_area_um2": %.3f}} $cell_area $macro_area]
close $handle

write_db $out/2_floorplan.odb
