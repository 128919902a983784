# ============================================================================
# scan_exceptions.tcl  Netlist proof of the scan timing exceptions
# ============================================================================

source flow/lib/kit.tcl

set top_netlist  [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/cad_top/7_final.v"}]
set port_netlist [expr {[info exists ::env(PORT_NETLIST)] ? $::env(PORT_NETLIST) : "build/cad_port/7_final.v"}]
set shift_sdc    [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/cad_top/shift.sdc"}]
# The partition alone is proved with DESIGN=cad_port, no top netlist and its
# own shift constraints.
set design       [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cad_top"}]
set failed 0

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
proc result {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failed
    }
}

# Anything that cannot be read ends the run as a failure.
proc cannot {what} {
    puts "FAIL scan_exceptions: $what"
    flush stdout
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
# The timing graph is flat, so a walk passes the partition boundary like any
# other wire. Only roles and cell types are read, never delays.
proc edges {pin side} {
    set found {}
    foreach vertex [$pin vertices] {
        set iterator [expr {$side eq "out" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
        while {[$iterator has_next]} {
            set edge [$iterator next]
            set other [expr {$side eq "out" ? [$edge to_pin] : [$edge from_pin]}]
            lappend found [list [$edge role] $other]
        }
        $iterator finish
    }
    return $found
}

proc cell_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set cell [[$pin instance] liberty_cell]
    expr {$cell eq "NULL" ? "" : [$cell name]}
}

proc pin_name {pin} {
    lindex [split [get_full_name $pin] /] end
}

# 1 for a buffer, -1 for an inverter, 0 for anything else
proc passing {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return 0
    }
    if {[$cell is_buffer]} {
        return 1
    }
    if {[$cell is_inverter]} {
        return -1
    }
    return 0
}

# Loads reached from a driver through buffers and inverters: {pin inverted}
proc loads_through_buffers {start} {
    set found {}
    set waiting [list [list $start 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting entry]
        lassign $entry driver inverted
        foreach edge [edges $driver out] {
            lassign $edge role load
            if {$role ne "wire"} continue
            set kind [passing $load]
            if {$kind == 0} {
                lappend found [list $load $inverted]
                continue
            }
            foreach onward [edges $load out] {
                lassign $onward role output
                if {$role eq "combinational"} {
                    lappend waiting [list $output [expr {$kind < 0 ? !$inverted : $inverted}]]
                }
            }
        }
    }
    return $found
}

# The driver behind a load, through buffers and inverters: {pin inverted},
# or an empty list where a net has no single driver.
proc driver_through_buffers {load} {
    set inverted 0
    set pin $load
    while 1 {
        set drivers {}
        foreach edge [edges $pin in] {
            lassign $edge role driver
            if {$role eq "wire"} {
                lappend drivers $driver
            }
        }
        if {[llength $drivers] != 1} {
            return {}
        }
        set driver [lindex $drivers 0]
        set kind [passing $driver]
        if {$kind == 0} {
            return [list $driver $inverted]
        }
        set inputs {}
        foreach edge [edges $driver in] {
            lassign $edge role input
            if {$role eq "combinational"} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set pin [lindex $inputs 0]
        if {$kind < 0} {
            set inverted [expr {!$inverted}]
        }
    }
}

proc is_register_output {pin} {
    foreach edge [edges $pin in] {
        if {[lindex $edge 0] eq "Reg Clk to Q"} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
    suppress_msg 1010 1212
    foreach vt {LVT RVT SLVT} {
        foreach lib [kit_cell_libs SS $vt] {
            if {![file exists $lib]} {
                cannot "no Liberty $lib"
            }
            read_liberty $lib
        }
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
        read_liberty $kit_lib/$macro.lib
    }
    foreach netlist [list $port_netlist $top_netlist] {
        if {$netlist eq ""} continue
        if {![file exists $netlist]} {
            cannot "no netlist $netlist"
        }
        read_verilog $netlist
    }
    link_design $design
} message]} {
    cannot "design not read: $message"
}

set scan_flops   [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
set muxed_flops  [get_cells -hierarchical -quiet -filter "ref_name =~ DFFASRHQN*" *]
set scan_in_ports  [get_ports -quiet scan_in*]
set scan_out_ports [get_ports -quiet scan_out*]
set scan_en_port   [get_ports -quiet scan_en]
if {![llength $scan_flops] || ![llength $scan_in_ports] || ![llength $scan_out_ports] || ![llength $scan_en_port]} {
    cannot "no scan flops or scan ports in $design"
}
puts "INFO [llength $scan_flops] scan flops, [llength $muxed_flops] flops with a scan mux, [llength $scan_in_ports] chains"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Every pin that scan_en reaches through buffers and inverters, with its
# polarity. SE must see scan_en itself, and each scan mux (AO22, scan leg on
# A1 and A2, functional leg on B1 and B2) scan_en on A1 and its inverse on B1.
array set enable_polarity {}
foreach entry [loads_through_buffers [sta::get_port_pin $scan_en_port]] {
    lassign $entry pin inverted
    set enable_polarity([get_full_name $pin]) $inverted
}

proc enabled {pin inverted} {
    set name [get_full_name $pin]
    expr {[info exists ::enable_polarity($name)] && $::enable_polarity($name) == $inverted}
}

set bad_enables {}
foreach flop $scan_flops {
    set enable [get_pins -quiet [get_full_name $flop]/SE]
    if {![llength $enable] || ![enabled $enable 0]} {
        lappend bad_enables [get_full_name $flop]/SE
    }
}
result "scan enable of scan flops" [expr {![llength $bad_enables]}] \
    "[expr {[llength $scan_flops] - [llength $bad_enables]}] of [llength $scan_flops] SE pins on scan_en through buffers[expr {[llength $bad_enables] ? ", not [lrange $bad_enables 0 4]" : ""}]"

array set scan_legs {}
set bad_muxes {}
foreach flop $muxed_flops {
    set name [get_full_name $flop]
    set source [driver_through_buffers [get_pins $name/D]]
    lassign $source output inverted
    if {![llength $source] || $inverted || ![string match AO22* [cell_name $output]] || [pin_name $output] ne "Y"} {
        lappend bad_muxes "$name/D"
        continue
    }
    set mux [file dirname [get_full_name $output]]
    if {![enabled [get_pins $mux/A1] 0] || ![enabled [get_pins $mux/B1] 1]} {
        lappend bad_muxes "$mux select"
        continue
    }
    set scan_legs($mux/A2) $name
}
result "scan muxes" [expr {![llength $bad_muxes]}] \
    "[array size scan_legs] of [llength $muxed_flops] flops with asynchronous reset take D from an AO22 selected by scan_en[expr {[llength $bad_muxes] ? ", not [lrange $bad_muxes 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# A scan input may reach only SI pins and scan legs, through buffers and
# inverters.
foreach port [lsort -dictionary [lmap object $scan_in_ports {get_full_name $object}]] {
    set reached {}
    set wrong {}
    foreach entry [loads_through_buffers [sta::get_port_pin [get_ports $port]]] {
        set load [lindex $entry 0]
        set name [get_full_name $load]
        if {[string match SDFH* [cell_name $load]] && [pin_name $load] eq "SI" || [info exists scan_legs($name)]} {
            lappend reached $name
        } else {
            lappend wrong $name
        }
    }
    result $port [expr {[llength $reached] && ![llength $wrong]}] \
        "reaches [expr {[llength $reached] ? [join $reached {, }] : "no scan input"}][expr {[llength $wrong] ? ", and also [join [lrange $wrong 0 4] {, }]" : ""}]"
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# A scan output must be a flop's QN through buffers and inverters.
foreach port [lsort -dictionary [lmap object $scan_out_ports {get_full_name $object}]] {
    set source [driver_through_buffers [sta::get_port_pin [get_ports $port]]]
    set output [lindex $source 0]
    set passed [expr {[llength $source] && [is_register_output $output] &&
                      [regexp {^(SDFH|DFFASRHQN)} [cell_name $output]] && [pin_name $output] eq "QN"}]
    result $port $passed "driven by [expr {[llength $source] ? "[get_full_name $output] ([cell_name $output])" : "more than buffers"}]"
}

# ----------------------------------------------------------------------------
# Shift exceptions
# ----------------------------------------------------------------------------
# Every path exception of the shift constraints must end at the D pin of an
# SDFH, which SE deselects in shift, or name input ports whose whole cone
# ends so (below). The exceptions are recorded as the
# constraints are read, with the partitions' netlists linked, so that those
# written for a flat read are judged too. The timer reads the calling frame's
# command as a list, so the recorder passes the call on as one.
proc sdc_site {} {
    return "[file tail $::shift_sdc]:[sta::sdc_file_line]"
}

set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::$command ::scan_exceptions_$command
    proc ::$command {args} [format {
        lappend ::exceptions [list %1$s [sdc_site] $args]
        set call [linsert $args 0 ::scan_exceptions_%1$s]
        uplevel 1 $call
    } $command]
}
if {![file exists $shift_sdc]} {
    cannot "no constraints $shift_sdc"
}
if {[catch {read_sdc $shift_sdc} message]} {
    cannot "$shift_sdc not read: $message"
}
if {![llength $exceptions]} {
    cannot "$shift_sdc sets no path exception"
}

# An exception that names only ports -from is judged by its whole fanout
# cone, read flat: every timing endpoint that the ports reach through any
# logic must be an SDFH D pin or the functional leg (B1, B2) of a scan mux,
# both of which scan_en deselects in shift.
proc deselected_in_shift {pin} {
    set name [get_full_name $pin]
    if {[string match SDFH* [cell_name $pin]] && [pin_name $pin] eq "D"} {
        return 1
    }
    set mux [file dirname $name]
    expr {[pin_name $pin] in {B1 B2} && [info exists ::scan_legs($mux/A2)]}
}

proc cone_endpoints {start} {
    set seen [dict create]
    set ends {}
    set waiting [list $start]
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {$pin ne $start && [deselected_in_shift $pin]} {
            lappend ends $pin
            continue
        }
        set onward {}
        foreach edge [edges $pin out] {
            lassign $edge role other
            if {$role in {wire combinational}} {
                lappend onward $other
            }
        }
        if {[llength $onward]} {
            lappend waiting {*}$onward
        } elseif {$pin ne $start && ([$pin is_top_level_port] || [$pin is_load])} {
            lappend ends $pin
        }
    }
    return $ends
}

foreach exception $exceptions {
    lassign $exception command site arguments
    set ends {}
    set wrong {}
    set from_ports {}
    set has_to 0
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in {-to -rise_to -fall_to}} {
            incr at
            foreach object [lindex $arguments $at] {
                if {[catch {get_full_name $object} name] || [catch {$object is_top_level_port}]} {
                    lappend wrong "$word $object (not a pin)"
                    continue
                }
                if {[string match SDFH* [cell_name $object]] && [pin_name $object] eq "D"} {
                    lappend ends $name
                } else {
                    lappend wrong "$name ([cell_name $object])"
                }
            }
        } elseif {$word in {-through -rise_through -fall_through}} {
            lappend wrong "$word"
            incr at
        } elseif {$word in {-from -rise_from -fall_from}} {
            incr at
            foreach object [lindex $arguments $at] {
                if {![catch {sta::get_port_pin $object} pin] && $pin ne "NULL"} {
                    lappend from_ports $pin
                }
            }
        } elseif {$word eq "-comment"} {
            incr at
        }
        if {$word in {-to -rise_to -fall_to}} {
            set has_to 1
        }
    }
    if {!$has_to && [llength $from_ports]} {
        foreach port $from_ports {
            foreach end [cone_endpoints $port] {
                if {[deselected_in_shift $end]} {
                    lappend ends [get_full_name $end]
                } else {
                    lappend wrong "[get_full_name $end] ([cell_name $end])"
                }
            }
        }
    }
    if {![llength $ends] && ![llength $wrong]} {
        lappend wrong "no -to pins"
    }
    result "shift exception $command at $site" [expr {![llength $wrong]}] \
        "[llength $ends] SDFH D pins or scan mux functional legs[expr {[llength $wrong] ? ", and [join [lrange $wrong 0 4] {, }]" : ""}]"
}

puts "[expr {$failed ? "FAIL" : "PASS"}] scan_exceptions: $failed failed"
flush stdout
exit [expr {$failed ? 1 : 0}]
