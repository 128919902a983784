# ============================================================================
# checks.tcl  Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a name in the SDC matches nothing, so every such
# warning is counted while the file is read, and the stage stops on any.
proc read_checked_sdc {sdc} {
    set ::unmatched {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message] || [string match "*no valid objects*" $message]} {
            lappend ::unmatched "$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "reading $sdc: $result"
    }
    if {[llength $::unmatched]} {
        foreach line $::unmatched {
            puts "ERROR unmatched constraint in $sdc: $line"
        }
        error "$sdc names [llength $::unmatched] objects that do not exist"
    }
}

proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set problems [regexp -all -line {^Warning: .*} $text]
    if {$problems} {
        puts "ERROR check_setup found $problems problems, listed in $report"
        puts [string range $text 0 2000]
        error "unconstrained endpoints or unclocked registers"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            puts "ERROR macro $name is $status, not fixed"
            incr errors
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "ERROR macro $name lies outside the die"
            incr errors
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "ERROR macro $name is off the manufacturing grid"
            incr errors
        }
        set orient [$inst getOrient]
        set master [[$inst getMaster] getName]
        if {[dict exists $orientations $master] && $orient ni [dict get $orientations $master]} {
            puts "ERROR macro $name has orientation $orient"
            incr errors
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "ERROR macros $name and $other overlap"
                incr errors
            }
        }
        lappend boxes $name $box
    }
    if {$errors} {
        error "$errors illegal macro placements"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {} {
    set errors 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$errors < 20} {
                    puts "ERROR [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
                }
                incr errors
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result] || !$result} {
            puts "ERROR $net fails check_power_grid"
            incr errors
        }
    }
    if {$errors} {
        error "$errors unconnected supply pins or grids"
    }
}
