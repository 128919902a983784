# ============================================================================
# fixed_trunk.tcl  Trunk wires encoded FIXED before the route in place
# ============================================================================
# Retired: the top's post-route round of commit 702967e (run r34) sourced
# this procedure and encoded the seven core_clk trunk and H-tree nets with
# FIXED wires before its route in place. The router's rule checker passes
# over FIXED wires, so the new wires beside the trunk were held to no
# spacing against it, and sign-off found six M6 spacing markers there
# (run r34). The round now takes the trunk's wires up and lets the router
# route them again with the changed nets (flow/cad_top/post_route.tcl).
# No make target, CI step or stage reads this file.

# The wire of a net encoded again, shape for shape, with every path FIXED,
# so that the detailed router keeps it as it is and routes the other nets
# round it. The route in place of run r33 took up parts of two nets of the
# core_clk H-tree to clear violations near them and left both open
# (core_clk_split_net and core_clk_branch_west_net, on the trunk's
# non-default rule), and a route in place of those two nets, on a copy of
# that database, opened the trunk net before them (core_clk_trunk_3_net).
# On run r32's rerouted database the trunk's seven nets so encoded wrote a
# DEF that differs from the original in the word FIXED alone. The opcodes
# are those of the wire decoder: 0 path, 1 junction, 2 short, 3 virtual
# wire, 4 point, 5 point with extension, 6 via, 7 technology via, 8 patch,
# 9 and 10 pins, 11 rule.
proc fix_net_wire {net} {
    # The decoder cannot hand a patch's offsets to Tcl; they are read from
    # the wire's own encoding, where each patch is an opcode 14 (the codec's
    # rectangle) and three operands, in the decoder's order.
    set wire [$net getWire]
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) == 14} {
            lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set end $::odb::dbWireDecoder_END_DECODE
    while {[set op [$decoder next]] != $end} {
        switch $op {
            0 - 1 - 2 - 3 {
                set rule NULL
                if {$op == 0} {
                    set entry [list $op [$decoder getLayer]]
                } elseif {$op == 1} {
                    set entry [list $op [$decoder getJunctionValue]]
                } else {
                    set entry [list $op [$decoder getJunctionValue] [$decoder getLayer]]
                }
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend ops [list {*}$entry $rule]
            }
            4 {lappend ops [list $op [$decoder getJunctionId] {*}[$decoder getPoint]]}
            5 {lappend ops [list $op [$decoder getJunctionId] {*}[$decoder getPoint_ext]]}
            6 {lappend ops [list $op [$decoder getJunctionId] [$decoder getVia]]}
            7 {lappend ops [list $op [$decoder getJunctionId] [$decoder getTechVia]]}
            8 {
                if {![llength $rects]} {
                    error "wire of [$net getName]: more patches decoded than encoded"
                }
                set rects [lassign $rects rect]
                lappend ops [list $op {*}$rect]
            }
            9 {lappend ops [list $op [$decoder getITerm]]}
            10 {lappend ops [list $op [$decoder getBTerm]]}
            default {error "wire of [$net getName]: opcode $op not read"}
        }
    }
    if {[llength $rects]} {
        error "wire of [$net getName]: fewer patches decoded than encoded"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set ids [dict create]
    foreach entry $ops {
        set rest [lassign $entry op]
        switch $op {
            0 - 1 - 2 - 3 {
                # A path from a junction takes the junction's layer.
                set rule [lindex $rest end]
                set operands [lrange $rest 0 end-1]
                if {$op != 0} {
                    lset operands 0 [dict get $ids [lindex $operands 0]]
                }
                set command [lindex {newPath newPath newPathShort newPathVirtualWire} $op]
                if {$rule eq "NULL"} {
                    $encoder $command {*}$operands FIXED
                } else {
                    $encoder $command {*}$operands FIXED $rule
                }
            }
            4 - 5 {
                set rest [lassign $rest jid]
                dict set ids $jid [$encoder addPoint {*}$rest]
            }
            6 {
                lassign $rest jid via
                dict set ids $jid [$encoder addVia $via]
            }
            7 {
                lassign $rest jid via
                dict set ids $jid [$encoder addTechVia $via]
            }
            8 {$encoder addRect {*}$rest}
            9 {$encoder addITerm {*}$rest}
            10 {$encoder addBTerm {*}$rest}
        }
    }
    $encoder end
}

