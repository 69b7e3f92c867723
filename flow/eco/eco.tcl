# Procedures of the change order on a routed database

# A net of the patch: one that it makes, a port's, or the net on a pin that the layout already has
proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet eco$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco$name]
            }
        }
        port {
            set net [port_input_net [[$block findBTerm $name] getNet]]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch: no cell $name in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "patch: no net for $reference"
    }
    return $net
}

# The tile's inputs come in through a buffer each: new logic joins behind it
proc port_input_net {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && ![$master isFiller]
          && [$master getType] ne "CORE_WELLTAP" && ![string match ICG* [$master getName]]
          && ![string match TIE* [$master getName]]}
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

# Logic left with no load after the patch, removed back to the registers and ports
proc sweep_dead_cells {nets} {
    set removed {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[catch {$net getName}] || [net_loads $net] > 0} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1 || ![logic_cell [lindex $drivers 0]]} continue
        set inst [lindex $drivers 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $removed
}

# A new cell goes to the mean place of the placed cells on its nets; clock and scan enable
# trees are left out, since their loads span the tile
proc place_at_connections {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [inst_center $cell] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} return
    set master [$inst getMaster]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]) - [$master getWidth] / 2}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]) - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lock_unchanged_cells {created} {
    foreach inst $created {
        set new($inst) 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists new($inst)] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Flops of each chain as the scan ports trace them: core chains 0 to 7, ring chain 8. Hold
# repair on the routed layout put up to a dozen buffers on a link.
proc traced_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            set next [scan_successor $net 16]
            if {[llength $next] != 1} {
                error "chain $chain: [llength $next] scan loads after [$net getName]"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} break
            lappend flops $object
            set net [[$object findITerm QN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The clock port or clock gate behind a flop, through the tree's buffers
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock of [$flop getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [string map {\\ ""} [$driver getName]]]
        }
        if {![string match BUF* $master]} {
            error "clock of [$flop getName] passes $master"
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The nearest flop of the layout whose clock comes from the given source
proc nearest_flop {inst source} {
    set source [list {*}$source]
    set best {}
    foreach flop [[ord::get_db_block] getInsts] {
        if {$flop eq $inst || ![string match SDFH* [[$flop getMaster] getName]]} continue
        if {[[$flop findITerm CLK] getNet] eq "NULL"} continue
        set d [distance $inst $flop]
        if {$best ne "" && $d >= $best_distance} continue
        if {[clock_source $flop] ne $source} continue
        set best $flop
        set best_distance $d
    }
    if {$best eq ""} {
        error "no flop is clocked from $source"
    }
    return $best
}

# Each new flop goes into the chain of its clock that passes nearest it, after the nearest flop
# that is not the chain's last, while the chain has room
proc stitch_new_flops {flops limit log} {
    set chains [traced_chains]
    foreach flop $flops {
        set ring [string match u_ring.* [$flop getName]]
        set candidates [expr {$ring ? {8} : {0 1 2 3 4 5 6 7}}]
        set best {}
        foreach chain $candidates {
            set members [lindex $chains $chain]
            if {[llength $members] >= $limit} continue
            foreach member [lrange $members 0 end-1] {
                # a synchronizer's first stage feeds its second stage alone
                if {[string match *first_stage* [$member getName]]} continue
                set d [distance $flop $member]
                if {$best eq "" || $d < $best_distance} {
                    set best [list $chain $member]
                    set best_distance $d
                }
            }
        }
        if {$best eq ""} {
            error "no chain has room for [$flop getName]"
        }
        lassign $best chain previous
        set ::scan_link_cells {}
        set link [scan_successor [[$previous findITerm QN] getNet] 16]
        if {[llength $link] != 1} {
            error "scan link after [$previous getName] has [llength $link] loads"
        }
        set load [lindex $link 0 2]
        $load disconnect
        $load connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
        set members [lindex $chains $chain]
        set position [lsearch -exact $members $previous]
        lset chains $chain [linsert $members [expr {$position + 1}] $flop]
        puts $log "[$flop getName] into chain $chain after [$previous getName]"
    }
    lmap members $chains { llength $members }
}

# Name, cell and place of every cell but fill
proc inst_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Cells added, removed, resized and moved against the start, by cell
proc write_patch_census {before after file} {
    set out [open $file w]
    foreach kind {added removed resized moved} {
        set counts($kind) [dict create]
    }
    dict for {name record} $after {
        if {![dict exists $before $name]} {
            dict incr counts(added) [lindex $record 0]
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $record 0]} {
            dict incr counts(resized) "[lindex $old 0] [lindex $record 0]"
        }
        if {[lrange $old 1 end] ne [lrange $record 1 end]} {
            dict incr counts(moved) [lindex $record 0]
            puts $out "moved $name [lrange $old 1 end] [lrange $record 1 end]"
        }
    }
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            dict incr counts(removed) [lindex $record 0]
        }
    }
    foreach kind {added removed resized moved} {
        set total 0
        dict for {cell count} $counts($kind) {
            incr total $count
        }
        puts $out "$kind $total"
        dict for {cell count} [lsort -stride 2 -index 0 $counts($kind)] {
            puts $out "  $cell $count"
        }
    }
    close $out
}

# Pins of every net with the place of each cell, to find the nets that need new wires
proc net_records {} {
    set records [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

proc write_net_records {file} {
    set out [open $file w]
    puts $out [net_records]
    close $out
}

# Nets whose pins differ from the record lose their wires
proc destroy_changed_wires {file} {
    set in [open $file]
    set before [read $in]
    close $in
    set destroyed {}
    set block [ord::get_db_block]
    dict for {name pins} [net_records] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend destroyed $name
    }
    return $destroyed
}
