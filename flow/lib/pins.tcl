# ============================================================================
# pins.tcl  Ordered pin rows on free routing tracks
# ============================================================================

# Tracks of a layer along x (north and south edges) or y (east and west),
# less those that a supply strap of the same layer covers.
proc free_tracks {layer_name axis low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [$layer getPitch]

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $layer} continue
                if {$axis eq "x"} {
                    lappend blocked [expr {[$wire xMin] - $pitch}] [expr {[$wire xMax] + $pitch}]
                } else {
                    lappend blocked [expr {[$wire yMin] - $pitch}] [expr {[$wire yMax] + $pitch}]
                }
            }
        }
    }

    set free {}
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    foreach position $positions {
        if {$position < $low || $position > $high} continue
        set clear 1
        foreach {start end} $blocked {
            if {$position > $start && $position < $end} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $position
        }
    }
    return $free
}

# Places the named pins in order, spread evenly over the free tracks between
# low and high (um). Edges: north and south run west to east, east and west
# run south to north.
proc place_pin_row {names edge layer low high} {
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set tracks [free_tracks $layer $axis $low $high]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins need more than the [llength $tracks] free $layer tracks on the $edge edge"
    }

    set die [[ord::get_db_block] getDieArea]
    set width [expr {[ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]}]
    set depth [expr {4 * $width}]
    set size [expr {$axis eq "x" ? [list $width $depth] : [list $depth $width]}]

    # A pin's location is its centre, half its depth inside the die edge.
    set inset [expr {$depth / 2}]
    set index 0
    foreach name $names {
        set slot [expr {$count == 1 ? [llength $tracks] / 2 : round($index * ([llength $tracks] - 1.0) / ($count - 1))}]
        set along [ord::dbu_to_microns [lindex $tracks $slot]]
        switch $edge {
            north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] }
            south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]] }
            east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along] }
            west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# The block's ports of one name, a bus in bit order, least significant first.
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set prefix "$base\["
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[string first $prefix $name] == 0} {
            lappend bits [list [string trim [string range $name [string length $prefix] end] {]}] $name]
        }
    }
    if {![llength $bits]} {
        error "no port named $base"
    }
    set names {}
    foreach entry [lsort -integer -index 0 $bits] {
        lappend names [lindex $entry 1]
    }
    return $names
}

proc ports_of {bases} {
    set names {}
    foreach base $bases {
        lappend names {*}[port_bits $base]
    }
    return $names
}
