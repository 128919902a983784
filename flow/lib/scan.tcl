# ============================================================================
# scan.tcl  Scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit flow's scan_replace fails on this kit, so every DFFHQN is replaced
# in the database by the SDFH of the same drive, which has the same QN
# polarity. The few flops with an asynchronous set or clear have no scan
# twin and get an AO22 at D instead (SE & SI | !SE & D). Inferred clock gates
# come out of synthesis with SE tied low and are joined to scan_en here.
# Scan inputs wait on scan_en, which case analysis holds, until stitching.
proc scan_swap {} {
    global design scan_mux_cell scan_inverter_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]

    set swapped 0
    set muxed 0
    set gates 0
    set insts [$block getInsts]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D QN} {
                lappend nets $pin [[$inst findITerm $pin] getNet]
            }
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
            set group [$inst getGroup]
            odb::dbInst_destroy $inst
            set scan_inst [odb::dbInst_create $block $twin $name]
            foreach {pin net} $nets {
                if {$net ne "NULL"} {
                    [$scan_inst findITerm $pin] connect $net
                }
            }
            [$scan_inst findITerm SE] connect $scan_en
            [$scan_inst findITerm SI] connect $scan_en
            if {$group ne "NULL"} {
                $group addInst $scan_inst
            }
            incr swapped
        } elseif {[string match DFFASRHQN* $master]} {
            lappend asynchronous $inst
        } elseif {[string match ICGx* $master]} {
            set enable [$inst findITerm SE]
            if {[$enable getNet] ne $scan_en} {
                $enable disconnect
                $enable connect $scan_en
                incr gates
            }
        }
    }

    if {[info exists asynchronous]} {
        set scan_en_n [odb::dbNet_create $block scan_en_n]
        set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_cell] scan_en_inverter]
        [$inverter findITerm A] connect $scan_en
        [$inverter findITerm Y] connect $scan_en_n
        foreach inst $asynchronous {
            set name [$inst getName]
            set data [$inst findITerm D]
            set net [$data getNet]
            set muxed_net [odb::dbNet_create $block ${name}_scan_d]
            set mux [odb::dbInst_create $block [$db findMaster $scan_mux_cell] ${name}_scan_mux]
            [$mux findITerm A1] connect $scan_en
            [$mux findITerm A2] connect $scan_en
            [$mux findITerm B1] connect $scan_en_n
            [$mux findITerm B2] connect $net
            [$mux findITerm Y] connect $muxed_net
            $data disconnect
            $data connect $muxed_net
            incr muxed
        }
    }

    flow_figure scan_flops_swapped $swapped
    flow_figure scan_flops_muxed $muxed
    flow_figure scan_gates_joined $gates
}

# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------
# Every scan element has a scan input pin and a QN output: an SDFH's own SI,
# or the A2 pin of the mux in front of an asynchronous flop.
proc scan_input_pin {inst} {
    set block [ord::get_db_block]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [$inst findITerm SI]
    }
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL"} {
        error "flop [$inst getName] has neither a scan input nor a scan mux"
    }
    return [$mux findITerm A2]
}

# Ports that reach a net through combinational cells, which names the clock
# domain of a flop from its clock pin through gates, buffers and muxes.
proc scan_net_sources {net} {
    global scan_source_memo
    set key [$net getId]
    if {[info exists scan_source_memo($key)]} {
        return $scan_source_memo($key)
    }
    set scan_source_memo($key) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential] && ![string match ICG* [[$driver getMaster] getName]]} continue
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend ports {*}[scan_net_sources [$input getNet]]
            }
        }
    }
    set scan_source_memo($key) [lsort -unique $ports]
    return $scan_source_memo($key)
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Chains follow a serpentine through bands of scan_band rows, so each chain
# is a compact slice of its domain. The two stages of a synchronizer stay
# next to each other, first stage ahead, so that the first stage feeds only
# its second stage and no chain ends on it.
proc scan_stitch {} {
    global scan_chains scan_band row_pitch
    set block [ord::get_db_block]
    set band_height [ord::microns_to_dbu [expr {$scan_band * $row_pitch}]]

    array set domain_of {}
    foreach {clock chains} $scan_chains {
        set members($clock) {}
    }
    set stage2 {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match DFFASRHQN* $master]} continue
        set sources [scan_net_sources [[$inst findITerm CLK] getNet]]
        set clocks {}
        foreach port $sources {
            if {[dict exists $scan_chains $port]} {
                lappend clocks $port
            }
        }
        if {[llength $clocks] != 1} {
            error "flop [$inst getName] is clocked from {$sources}, not from one chain clock"
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*)\.stage2_q((?:\[[0-9]+\])?)} $name -> path bit]} {
            dict set stage2 "$path.stage2_q$bit" $inst
            continue
        }
        lappend members([lindex $clocks 0]) $inst
    }

    set total 0
    foreach {clock chains} $scan_chains {
        set keyed {}
        foreach inst $members($clock) {
            lassign [$inst getLocation] x y
            set band [expr {$y / $band_height}]
            set along [expr {$band % 2 ? -$x : $x}]
            set unit [list $inst]
            if {[regexp {^(.*)\.stage1_q((?:\[[0-9]+\])?)} [string map {\\ {}} [$inst getName]] -> path bit]} {
                set key "$path.stage2_q$bit"
                if {![dict exists $stage2 $key]} {
                    error "synchronizer stage [$inst getName] has no second stage"
                }
                lappend unit [dict get $stage2 $key]
                dict unset stage2 $key
            }
            lappend keyed [list $band $along $unit]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered {*}[lindex $entry 2]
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
            scan_connect_chain $chain [lrange $ordered $start [expr {$end - 1}]]
            flow_figure scan_chain_${chain}_flops [expr {$end - $start}]
            incr total [expr {$end - $start}]
            set start $end
        }
    }
    if {[dict size $stage2]} {
        error "second stages without a first: [dict keys $stage2]"
    }
    flow_figure scan_flops_stitched $total
}

proc scan_connect_chain {chain elements} {
    set block [ord::get_db_block]
    if {![llength $elements]} {
        error "scan chain $chain has no flops"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan chain $chain has no scan_in or scan_out port"
    }

    set previous [$input getNet]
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

    # The output port leaves the tie-low net that the RTL gave it.
    set tie [$output getNet]
    $output disconnect
    $output connect $previous
    if {![llength [$tie getBTerms]]} {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
}
