# Lower levels of a clock tree, built from the plan by database edits: each clock gate sits at the
# centre of its registers and drives leaf buffers over clusters of them. The tree builder then
# builds the trunk above, balanced against these levels.

proc clock_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name for the clock tree"
    }
    return $master
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centroid {points} {
    set count [llength $points]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Width plus height of the points' box, in microns
proc span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Halves at the median of the longer side; ties keep the order of the list
proc bisect {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Clusters of at most count points within the span
proc cluster_points {points count limit} {
    if {[llength $points] <= $count && ([llength $points] == 1 || [span $points] <= $limit)} {
        return [list $points]
    }
    lassign [bisect $points] first second
    concat [cluster_points $first $count $limit] [cluster_points $second $count $limit]
}

# A clock cell at the centre of its loads, driven from the input net; the loads move to its output
proc add_clock_cell {master_name name input_net points} {
    set block [ord::get_db_block]
    set master [clock_master $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    lassign [centroid $points] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    [clock_input $inst] connect $input_net
    [$inst findITerm Y] connect $net
    return $inst
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# Leaf buffer drives that suit a cluster's count of registers
proc leaf_master {count} {
    expr {$count <= 10 ? "BUFx4_ASAP7_75t_R" : ($count <= 16 ? "BUFx6f_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R")}
}

proc gate_master {count} {
    expr {$count <= 1 ? "ICGx2_ASAP7_75t_R" : "ICGx3_ASAP7_75t_R"}
}

proc driver_master {count} {
    expr {$count <= 6 ? "BUFx8_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}
}

# Register clock pins of a net, and the clock gates on it
proc clock_loads {net} {
    set registers {}
    set gates {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros $iterm
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates [$iterm getInst]
        } elseif {[$master isSequential]} {
            lappend registers $iterm
        } else {
            error "clock net [$net getName] reaches [$master getName] pin [[$iterm getMTerm] getName], which the tree does not handle"
        }
    }
    list $registers $gates $macros
}

# Leaf buffers over a net's registers; returns the points of the leaf buffers' inputs
proc build_leaves {net prefix count limit} {
    lassign [clock_loads $net] registers gates macros
    if {[llength $gates] || [llength $macros]} {
        error "[$net getName] drives clock gates or blocks below a gate"
    }
    set inputs {}
    set index 0
    foreach cluster [cluster_points [lmap iterm $registers { iterm_point $iterm }] $count $limit] {
        set inst [add_clock_cell [leaf_master [llength $cluster]] "${prefix}_leaf_$index" $net $cluster]
        lappend inputs [iterm_point [clock_input $inst]]
        incr index
    }
    return $inputs
}

# Gates and leaves of one clock port; the registers without a gate stay on the port's net for the
# trunk. Returns that net.
proc build_lower_levels {port args} {
    array set option {-leaf_count 24 -leaf_span 40}
    array set option $args
    set root_net [[[ord::get_db_block] findBTerm $port] getNet]
    lassign [clock_loads $root_net] registers gates macros
    if {[llength $macros]} {
        error "$port drives blocks, which this level has none of"
    }
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set name "${port}_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
        set loads [build_leaves $gated_net $name $option(-leaf_count) $option(-leaf_span)]
        # A gate's own drive is weak: more than two leaves take a strong buffer beside it.
        if {[llength $loads] > 2} {
            set inst [add_clock_cell [driver_master [llength $loads]] "${name}_drive" $gated_net $loads]
            set loads [list [iterm_point [clock_input $inst]]]
        }
        set master [clock_master [gate_master [llength $loads]]]
        $gate swapMaster $master
        lassign [centroid $loads] x y
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    puts [format "Clock %s: %d gates placed over their leaves, %d registers without a gate" \
              $port [llength $gates] [llength $registers]]
    return $root_net
}
