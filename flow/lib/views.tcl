# ============================================================================
# views.tcl  One-corner timing view of a hardened block
# ============================================================================
# The final views come from the ECO'd database and its extraction. Early
# views (VIEW_STAGE=5_1_grt) come from the global-route stage with
# routed-estimate parasitics.

source flow/lib/stage.tcl

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set source [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_final"}]
set folder [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]
read_views $corner
read_db $out/$source.odb
barred_cells

set ::clock_tree_built 1
# A block's final views hold both modes when it has constraints of its own
# for them (constraints/views/): the level above reads one view a corner in
# each of its modes. The early views serve the top's placement, tree and
# global route, whose stages check the functional mode's constraints with
# OpenSTA's check_setup, which counts a clock pin held at a constant as
# unclocked; they stay functional.
set view_sdc constraints/views/$design.sdc
if {$source eq "7_final" && [file exists $view_sdc]} {
    read_checked_sdc $view_sdc
} else {
    read_checked_sdc $sdc_func
}
set_propagated_clock [all_clocks]
if {$source eq "7_final"} {
    read_spef $out/7_final.spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -global_routing
}

file mkdir $folder
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# The model carries no slew limit on its inputs, and its setup and hold
# constraints are scalars, so the level above could drive a partition pin
# at any slew: the routed top of run r32 drove u_port3/reg_write at 2.07 ns
# at SS through 520 um of wire from one buffer, and neither the top's
# repair nor sign-off's slew check saw it. Every input of the partition
# drives a standard cell, whose Liberty limit is 320 ps on every input pin
# at every corner, and each input of the view takes that limit.
set input_max_transition 320
set path $folder/${design}_$corner.lib
set channel [open $path]
set text [read $channel]
close $channel
set limited [regsub -all {(\n( *)direction : input;)} $text \
    "\\1\n\\2max_transition : $input_max_transition;" text]
if {$limited == 0} {
    error "no input pin in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
flow_figure view_inputs_limited_$corner $limited
