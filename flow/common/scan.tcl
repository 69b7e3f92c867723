# Scan insertion by database edits: flops become scan flops after the floorplan, and chains are
# stitched by place after a first global placement.

# Each plain flop becomes the scan flop of the same drive; the names stay, so that equivalence
# pairs registers. The scan input stays open until stitching.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} {
            lappend pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through a strip of flops: columns from left to right, up the first, down the next.
# An even number of columns brings the chain back to the edge where it began. Within a column,
# flops behind one clock net (a clock gate's output, or the root) follow each other, groups in
# the order of their mean height. A link between two gates' trees sees their skew and often
# needs hold buffers, while a link inside one tree seldom does.
proc order_strip {flops columns} {
    set xs [lmap inst $flops { lindex [inst_center $inst] 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
    set width [expr {double($high - $low) / $columns}]
    set bins [lrepeat $columns {}]
    foreach inst $flops x $xs {
        set column [expr {min($columns - 1, int(($x - $low) / $width))}]
        lset bins $column [concat [lindex $bins $column] [list $inst]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set heights [dict create]
        foreach inst [lindex $bins $column] {
            dict lappend heights [clock_group $inst] [lindex [inst_center $inst] 1]
        }
        set keyed {}
        foreach inst [lindex $bins $column] {
            set group_heights [dict get $heights [clock_group $inst]]
            set mean [expr {[tcl::mathop::+ {*}$group_heights] / [llength $group_heights]}]
            lappend keyed [list $mean [clock_group $inst] [lindex [inst_center $inst] 1] $inst]
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        set keyed [lsort -integer -index 2 $direction $keyed]
        set keyed [lsort -index 1 $keyed]
        foreach entry [lsort -integer -index 0 $direction $keyed] {
            lappend order [lindex $entry 3]
        }
    }
    return $order
}

proc clock_group {inst} {
    [[$inst findITerm CLK] getNet] getName
}

# A synchronizer's first stage is followed by its own second stage, so that it never ends a
# chain and its output reaches no other flop.
proc keep_synchronizers_together {order} {
    set names [lmap inst $order { $inst getName }]
    foreach inst $order name $names {
        if {![regexp {^(.*)\.first_stage(.*)$} $name -> prefix suffix]} continue
        set second [lsearch -exact $names "$prefix.second_stage$suffix"]
        if {$second < 0} continue
        set second_inst [lindex $order $second]
        set order [lreplace $order $second $second]
        set names [lreplace $names $second $second]
        set first [lsearch -exact $names $name]
        set order [linsert $order [expr {$first + 1}] $second_inst]
        set names [linsert $names [expr {$first + 1}] "$prefix.second_stage$suffix"]
    }
    return $order
}

# The RTL ties each scan output low: the tie goes, and the port takes the chain's last output.
proc connect_chain {order scan_in scan_out} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm $scan_out]
    set tie_net [$port getNet]
    foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    odb::dbNet_destroy $tie_net
    $port connect $previous
}

# Flops of one clock, cut into strips of equal count from left to right, one chain a strip
proc stitch_chains {clock first_chain chains columns} {
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    # a second stage sorts with its first stage, so that both fall in one strip
    set place {}
    foreach inst $flops {
        dict set place [$inst getName] [lindex [inst_center $inst] 0]
    }
    set keyed {}
    foreach inst $flops {
        set name [$inst getName]
        set x [dict get $place $name]
        if {[regexp {^(.*)\.second_stage(.*)$} $name -> prefix suffix] && [dict exists $place "$prefix.first_stage$suffix"]} {
            set x [dict get $place "$prefix.first_stage$suffix"]
        }
        lappend keyed [list $x $name $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set count [llength $keyed]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $count / $chains}]
        set end [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lmap entry [lrange $keyed $start $end] { lindex $entry 2 }]
        set order [keep_synchronizers_together [order_strip $strip $columns]]
        if {[string match *.first_stage* [[lindex $order end] getName]]} {
            error "scan chain [expr {$first_chain + $chain}] would end on a synchronizer's first stage"
        }
        set port [expr {$first_chain + $chain}]
        connect_chain $order "scan_in\[$port\]" "scan_out\[$port\]"
        lappend lengths [llength $order]
    }
    return $lengths
}

# Chains ordered again once the trees stand. Within a column, the flops follow the depth-first
# order of the clock tree's nets, so that a link joins flops that share most of their clock path
# and loses little to derating on the part that they don't share.

# The next scan input after a net, through buffers and inverters that repair put on the link;
# returns its kind, object and the load on the net itself
proc scan_successor {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $iterm]
        } elseif {$depth > 0 && [regexp {^(BUF|INV)x} $master]} {
            lappend ::scan_link_cells $inst
            foreach next [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]] {
                lappend found [list {*}[lrange $next 0 1] $iterm]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $bterm]
        }
    }
    return $found
}

proc trace_chain {scan_in} {
    set block [ord::get_db_block]
    set head [[$block findBTerm $scan_in] getNet]
    set net $head
    set flops {}
    while 1 {
        set next [scan_successor $net 8]
        if {[llength $next] != 1} {
            error "chain from $scan_in: [llength $next] scan loads after [$net getName]"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        if {![llength $flops]} {
            set head [[$object findITerm SI] getNet]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    list $head $flops [chain_tail $object]
}

# The load that takes the scan output across to the chain's new last flop: walking back from the
# port through cells that serve the port alone, the first pin on a net that other loads share.
# Moving a buffer that also drives logic would give that logic another flop's value.
proc chain_tail {port} {
    set pin $port
    set net [$port getNet]
    while 1 {
        set others 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && $iterm ne $pin} {
                incr others
            }
        }
        foreach bterm [$net getBTerms] {
            if {$bterm ne $pin} {
                incr others
            }
        }
        if {$others > 0 || $driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
            return $pin
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
}

proc number_clock_tree {net} {
    set ::clock_tree_order([$net getName]) [array size ::clock_tree_order]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                number_clock_tree [$output getNet]
            }
        }
    }
}

proc order_by_tree {flops columns} {
    set xs [lmap inst $flops { lindex [inst_center $inst] 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set width [expr {double([tcl::mathfunc::max {*}$xs] + 1 - $low) / $columns}]
    set keyed {}
    foreach inst $flops x $xs {
        set name [[[$inst findITerm CLK] getNet] getName]
        set column [expr {min($columns - 1, int(($x - $low) / $width))}]
        set y [lindex [inst_center $inst] 1]
        set sign [expr {$column % 2 ? -1 : 1}]
        lappend keyed [list $column [expr {$sign * $::clock_tree_order($name)}] [expr {$sign * $y}] $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed { lindex $entry 3 }
}

proc restitch_chain {scan_in columns} {
    lassign [trace_chain $scan_in] head flops tail
    set order [keep_synchronizers_together [order_by_tree $flops $columns]]
    if {[string match *.first_stage* [[lindex $order end] getName]]} {
        error "chain from $scan_in would end on a synchronizer's first stage"
    }
    set previous $head
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    llength $order
}

# Chains from scan_in[first] on, ordered along both clocks' trees; returns the link cells removed
proc restitch_chains {first count columns} {
    foreach port {core_clk ring_clk} {
        number_clock_tree [[[ord::get_db_block] findBTerm $port] getNet]
    }
    set ::scan_link_cells {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        restitch_chain "scan_in\[$chain\]" $columns
    }
    remove_unloaded_link_cells
}

# Buffers that only served an old link
proc remove_unloaded_link_cells {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set kept {}
        foreach inst [lsort -unique $::scan_link_cells] {
            set net [[$inst findITerm Y] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? 1 : [continue]}
            }]] + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
                set again 1
            } else {
                lappend kept $inst
            }
        }
        set ::scan_link_cells $kept
    }
    return $removed
}
