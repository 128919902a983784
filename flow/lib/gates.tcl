# ============================================================================
# gates.tcl  Clock gate sizing and un-nesting before the trees
# ============================================================================

# Synthesis and the RTL wrapper give every gate the weakest ICG, whose
# output slew at SS reaches 100 ps on a short net, so each is upsized to
# the given master before the trees are built on its output.
#
# Synthesis also gates registers that already sit behind an RTL clock gate,
# and each such stage adds a gate and a tree level to every branch. A gate
# clocked by another gate moves up to its parent's clock, with the two
# enables ANDed into its own, which gives the same clock because both
# latches open on the same low phase.
proc prepare_clock_gates {gate_name and_name} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set gate_master [$db findMaster $gate_name]
    set and_master [$db findMaster $and_name]

    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICGx1_* [[$inst getMaster] getName]]} {
            $inst swapMaster $gate_master
            incr gates
        }
    }
    flow_figure clock_gates_upsized $gates

    set moved 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set clock [$inst findITerm CLK]
            set parent ""
            foreach iterm [[$clock getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set parent [$iterm getInst]
                }
            }
            if {$parent eq ""} continue

            set enable [$inst findITerm ENA]
            set joined [odb::dbNet_create $block "[$inst getName]_enable_$moved"]
            set gate [odb::dbInst_create $block $and_master "[$inst getName]_enable_and_$moved"]
            [$gate findITerm A] connect [[$parent findITerm ENA] getNet]
            [$gate findITerm B] connect [$enable getNet]
            [$gate findITerm Y] connect $joined
            lassign [$inst getLocation] x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            $enable disconnect
            $enable connect $joined
            $clock disconnect
            $clock connect [[$parent findITerm CLK] getNet]
            incr moved
            set changed 1
        }
    }
    flow_figure clock_gates_unnested $moved
    detailed_placement
}
