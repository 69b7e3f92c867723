# Early clock for the cluster ports' input registers. Their input budget counts from the mean
# arrival at the top's registers, and the minimum input delay is 0, so a register clocked later
# than that mean needs hold buffers on every input bit. Each port's input gate is moved up its
# branch of the tree until its registers are clocked about the given lead before the mean at the
# slow corner. Sign-off holds port registers within 5% of the period of the mean, so a gate that
# comes out further ahead than the limit gets a delay buffer at its clock pin.

# Clock arrival at a pin, midway between early and late, at a corner
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_register_arrival {gate corner} {
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend times [register_arrival $iterm $corner]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Registers below a tree net, through its buffers
proc register_arrival {iterm corner} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        return [pin_arrival [iterm_name $iterm] $corner]
    }
    set times {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend times [register_arrival $load $corner]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Names of the registers below a tree net, through its buffers
proc register_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend names [$inst getName]
        } else {
            lappend names {*}[register_names [[$inst findITerm Y] getNet]]
        }
    }
    return $names
}

proc input_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[lsearch -glob [register_names [[$inst findITerm GCLK] getNet]] *.input_data*] >= 0} {
            lappend gates $inst
        }
    }
    return $gates
}

# A super-low-threshold BUFx16f in front of a gate's clock pin, beside the gate
proc insert_clock_delay {gate suffix} {
    set block [ord::get_db_block]
    set clock_pin [$gate findITerm CLK]
    set box [$gate getBBox]
    set name "[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_$suffix"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$inst findITerm Y] connect $net
    return $inst
}

# Moves a gate's clock pin up its branch, a level at a time, until its registers lead the mean by
# lead at the fast corner; returns the levels moved
proc climb_gate {gate clock lead} {
    set clock_pin [$gate findITerm CLK]
    set levels 0
    while {[mean_clock_arrival $clock fast] - [mean_register_arrival $gate fast] < $lead} {
        set driver {}
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        incr levels
    }
    return $levels
}

proc tap_input_gates {clock fast_lead slow_limit} {
    # Two passes, since moving the gates moves the mean too
    set levels [dict create]
    foreach pass {1 2} {
        foreach gate [input_gates] {
            dict incr levels [$gate getName] [climb_gate $gate $clock $fast_lead]
        }
    }
    set moved [lmap gate [input_gates] { list $gate [dict get $levels [$gate getName]] }]

    # A delay buffer where a gate came out too far ahead at the slow corner: the strongest that
    # brings it within the limit. Super-low-threshold cells, as in the trees, keep the lead at the
    # fast corner in proportion.
    estimate_parasitics -placement
    set slow_mean [mean_clock_arrival $clock slow]
    set report {}
    foreach entry $moved {
        lassign $entry gate levels
        set delays {}
        while {[mean_register_arrival $gate slow] < $slow_mean - $slow_limit && [llength $delays] < 4} {
            set inst [insert_clock_delay $gate "clock_delay_[llength $delays]"]
            foreach delay {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2} {
                $inst swapMaster [[ord::get_db] findMaster ${delay}_ASAP7_75t_SL]
                estimate_parasitics -placement
                if {[mean_register_arrival $gate slow] >= $slow_mean - $slow_limit} break
            }
            lappend delays $delay
        }
        lappend report [format "%s up %d levels, delay buffers {%s}, leads the mean by %.1f ps (slow) and %.1f ps (fast)" \
                            [$gate getName] $levels $delays [expr {$slow_mean - [mean_register_arrival $gate slow]}] \
                            [expr {[mean_clock_arrival $clock fast] - [mean_register_arrival $gate fast]}]]
    }
    return $report
}

# Once the top is routed globally, a port whose registers lead the mean by more than cap at the
# slow corner gets a weaker delay buffer in front of its gate, or one more. The lead estimated
# here runs 10 to 15 ps above that of the routed layout.
proc hold_port_window {clock cap} {
    set masters {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}
    set report {}
    foreach gate [input_gates] {
        set clock_pin [$gate findITerm CLK]
        set mean [mean_clock_arrival $clock slow]
        set lead [expr {$mean - [mean_register_arrival $gate slow]}]
        set start $lead
        set changes {}
        while {$lead > $cap && [llength $changes] < 8} {
            set driver {}
            foreach iterm [[$clock_pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set current [regsub {_ASAP7_75t_(R|SL)$} [[$driver getMaster] getName] {}]
            set index [lsearch -exact $masters $current]
            if {[string match *_clock_delay* [$driver getName]] && $index >= 0 && $index + 1 < [llength $masters]} {
                set weaker [lindex $masters [expr {$index + 1}]]
                $driver swapMaster [[ord::get_db] findMaster ${weaker}_ASAP7_75t_SL]
                lappend changes $weaker
            } else {
                insert_clock_delay $gate "clock_delay_window_[llength $changes]"
                lappend changes "new BUFx16f"
            }
            estimate_parasitics -global_routing
            set lead [expr {$mean - [mean_register_arrival $gate slow]}]
        }
        if {[llength $changes]} {
            lappend report [format "%s %.1f ps ahead, now %.1f ps after %s" [$gate getName] $start $lead [join $changes ", "]]
        }
    }
    return $report
}

# Trunk of core_clk, drawn before the tree builder runs: a root at the port in the north edge band,
# a centre buffer on the spine below it, a half buffer at the middle of each half of the spine and a
# tap in each column of tiles, so that every tile pin lies the same distance from the root. A tap
# drives the clock pins of its two tiles and a group buffer, under which the tree builder reaches
# the top's own registers of that stretch of the spine.
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    [$inst findITerm Y] getNet
}

proc build_core_trunk {} {
    set block [ord::get_db_block]
    set port [$block findBTerm core_clk]
    set root_net [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

    # Tile pins by column, other sinks by the nearest column
    set columns {}
    set others {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict lappend columns [format %.3f $x] [list $y [iterm_name $iterm]]
        } else {
            lappend others $iterm
        }
    }
    set column_x [lsort -real [dict keys $columns]]
    if {[llength $column_x] != 4} {
        error "core_clk trunk: tile pins stand in [llength $column_x] columns, not 4"
    }
    set pin_y [lsort -real [lmap entry [concat {*}[dict values $columns]] {lindex $entry 0}]]
    set spine_y [expr {([lindex $pin_y 0] + [lindex $pin_y end]) / 2}]
    set loads [lrepeat 4 {}]
    foreach iterm $others {
        set x [lindex [iterm_centre $iterm] 0]
        set nearest 0
        for {set column 1} {$column < 4} {incr column} {
            if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
                set nearest $column
            }
        }
        lset loads $nearest [concat [lindex $loads $nearest] [list [iterm_name $iterm]]]
    }

    set die [$block getDieArea]
    set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$root_net getName] \
        -location [list $port_x [expr {[um [$die yMax]] - 2.0}]] -buffer_name core_clk_root -net_name core_clk_root]
    set centre [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [[output_net $root] getName] \
        -location [list $port_x $spine_y] -buffer_name core_clk_centre -net_name core_clk_centre]
    set trunk [list [output_net $root] [output_net $centre]]

    set groups {}
    set taps {}
    foreach x $column_x sinks $loads {
        set group [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $sinks \
            -location [list $x [expr {$spine_y - 3.0}]] -buffer_name core_clk_group -net_name core_clk_group]
        set tile_pins [lmap entry [dict get $columns [format %.3f $x]] {lindex $entry 1}]
        set tap [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [concat $tile_pins [list "[$group getName]/A"]] \
            -location [list $x $spine_y] -buffer_name core_clk_tap -net_name core_clk_tap]
        lappend groups [list $group [lindex $tile_pins 0]]
        lappend taps $tap
        lappend trunk [output_net $tap]
    }
    foreach side {0 1} {
        set left [lindex $column_x [expr {2 * $side}]]
        set right [lindex $column_x [expr {2 * $side + 1}]]
        set pins [lmap tap [lrange $taps [expr {2 * $side}] [expr {2 * $side + 1}]] { string cat [$tap getName] /A }]
        set half [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $pins \
            -location [list [expr {($left + $right) / 2}] $spine_y] -buffer_name core_clk_half -net_name core_clk_half]
        lappend trunk [output_net $half]
    }

    # Twice the spacing on M5 to M7, the top's signal layers above the crossbars. The router keeps
    # wider wires on these layers only as taper, since the vias under them would have to be as wide.
    create_ndr -name core_clk_trunk -spacing {M5:M7 *2}
    foreach net $trunk {
        $net setSigType CLOCK
        assign_ndr -ndr core_clk_trunk -net [$net getName]
        set_net_routing -layers M5-M7 [get_nets [$net getName]]
    }
    puts [format "clock: core_clk trunk from x %.1f um, spine at y %.1f um, taps at x %s um, %s other sinks a tap" \
              $port_x $spine_y [join [lmap x $column_x {format %.1f $x}] ", "] [join [lmap sinks $loads {llength $sinks}] ", "]]
    return $groups
}

# The tile's clock tree path at the slow corner from its timing view: the middle of its shortest
# and longest path at the sharpest input slew, which the taps come close to
proc tile_insertion_delay {liberty pin} {
    set text [read [set file [open $liberty]]]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $liberty"
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} $text -> first]} {
            error "no $kind of $pin in $liberty"
        }
        lappend values $first
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# Mean clock arrival at the registers below a net, through buffers and gates
proc net_register_arrival {net corner} {
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend times [net_register_arrival [[$inst findITerm GCLK] getNet] $corner]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend times [pin_arrival [iterm_name $iterm] $corner]
        } else {
            lappend times [net_register_arrival [output_net $inst] $corner]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay ahead of each group buffer until its registers stand within margin of the latest of the
# tiles' registers (the tile pin plus the tile's own tree at the slow corner) and the other groups'
proc balance_register_groups {groups internal margin} {
    set target 0
    foreach entry $groups {
        lassign $entry group tile_pin
        set target [expr {max($target, [pin_arrival $tile_pin slow] + $internal, [net_register_arrival [output_net $group] slow])}]
    }
    set report {}
    foreach entry $groups {
        lassign $entry group tile_pin
        set delays {}
        while {[llength $delays] < 8} {
            set registers [net_register_arrival [output_net $group] slow]
            if {$target - $registers < $margin} break
            set cell [expr {$target - $registers > 2 * $margin ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
            set location [iterm_centre [$group findITerm A]]
            insert_buffer -buffer_cell $cell -load_pins [list "[$group getName]/A"] -location $location \
                -buffer_name core_clk_delay -net_name core_clk_delay
            lappend delays [regsub {_ASAP7_75t_R$} $cell {}]
            estimate_parasitics -placement
        }
        lappend report [format "%s: delay {%s}, registers %.1f ps, tile pin %.1f ps, aim %.1f ps (slow)" [$group getName] \
            $delays [net_register_arrival [output_net $group] slow] [pin_arrival $tile_pin slow] $target]
    }
    return $report
}

# Halves a list of {x y pin} points along its longer side until each part holds at most size
proc split_points {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] [split_points [lrange $sorted $half end] $size]
}

# A leaf buffer for every group of at most size registers behind each clock gate, at the group's
# centre. Given nets to build, the tree builder leaves the nets behind gates as they are, and a gate
# would drive its 32 to 56 registers with a slow edge; these leaves stand in the builder's place and,
# built beforehand, count as the gate's own delay when the builder balances the groups' trees.
proc gate_leaves {cell size} {
    set leaves 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set points {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [list {*}[iterm_centre $iterm] [iterm_name $iterm]]
            }
        }
        foreach part [split_points $points $size] {
            set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
            insert_buffer -buffer_cell $cell -load_pins [lmap point $part { lindex $point 2 }] -location [list $x $y] \
                -buffer_name core_clk_leaf -net_name core_clk_leaf
            incr leaves
        }
    }
    return $leaves
}
