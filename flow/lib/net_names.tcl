# ============================================================================
# net_names.tcl  Net names that no cell shares, on the routed top
# ============================================================================
# The top's clock script named the output net of each buffer that it placed
# after the buffer itself. OpenROAD accepts that, but the netlist written
# from it is no Verilog that Yosys or Verilator will read: each stops at the
# first cell whose name a wire already has. Each such net is renamed with a
# suffix, which changes no shape of the layout, and the outputs are written
# again under the stage's own name.

source flow/lib/stage.tcl
source flow/lib/outputs.tcl

load_stage 6_final

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        incr suffix
        set new ${name}_net$suffix
    }
    if {![$net rename $new]} {
        error "net $name could not be renamed to $new"
    }
    incr renamed
}

# Nothing may be left with a cell's name.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "net [$net getName] still has a cell's name"
    }
}
flow_figure nets_renamed $renamed

write_outputs 6_1_names
