# ============================================================================
# synth.tcl  Yosys synthesis of one level at the SS corner
# ============================================================================

yosys -import
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set out     [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$design"}]
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_libs {}
foreach vt $vts {
    lappend cell_libs {*}[kit_cell_libs SS $vt]
}
foreach lib $cell_libs {
    read_liberty -lib $lib
}
# Every RTL file is parsed, so the memories of black-boxed blocks need their
# cells declared too.
foreach macro [concat $macros $block_macros] {
    read_liberty -lib $kit_lib/$macro.lib
}

set flop_lib [lindex [kit_cell_libs SS [lindex $vts 0]] end]

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach module $black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------
# The frontend gives every instance a module of its own (cad_rob$cad_port.u_rob),
# and the hierarchy stays until the netlist is written. Registers are then
# named from the wires of their own module, and cells count by unit.
synth -top $design -run :fine

# The generic ABC pass is skipped, so that one timing-driven pass below maps
# the whole design. Adders take a Kogge-Stone carry tree for its depth.
synth -top $design -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------
# Inferred gates get SE tied low, so scan insertion must join them to scan_en
# before any shift. Registers of fewer than gate_min_flops bits keep a mux,
# because a gate on them saves little and costs a tree branch.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops

# Register names from their own wires
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# Four BUFx2 inputs as the load (fF)
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}

setundef -zero
abc -D $clock_period -constr $out/abc.constr {*}$abc_libs {*}$dont_use
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports by unit
# ----------------------------------------------------------------------------
set stat_libs {}
foreach lib $cell_libs {
    lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $reports/synth_stat.json stat -json {*}$stat_libs

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -mapped
tee -q -o $reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
