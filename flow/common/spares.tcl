# Spare cell clusters for metal-only change orders, and the revision tie pairs of the top

proc read_plan_table {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set table {}
    foreach line [lrange $lines 1 end] {
        lappend table [split [string trim $line] ,]
    }
    return $table
}

# Vertical strap spans on the given layers, widened by the margin, in database units
proc strap_spans {layers margin} {
    set block [ord::get_db_block]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
                if {[$box getDY] < [$box getDX]} continue
                lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $spans]
}

# Rows by height above the given point, nearest first
proc rows_near {y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    return [lsort -integer -index 0 $rows]
}

# Fixed cells as x spans, by the bottom of the row that they sit on
proc collect_fixed_spans {} {
    array unset ::fixed_spans
    foreach row [[ord::get_db_block] getRows] {
        set ::fixed_spans([[$row getBBox] yMin]) {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        set cell [$inst getBBox]
        foreach row_y [array names ::fixed_spans] {
            if {$row_y >= [$cell yMin] && $row_y < [$cell yMax]} {
                lappend ::fixed_spans($row_y) [list [$cell xMin] [$cell xMax]]
            }
        }
    }
}

proc row_obstacles {row} {
    return $::fixed_spans([[$row getBBox] yMin])
}

proc add_fixed_span {row low high} {
    lappend ::fixed_spans([[$row getBBox] yMin]) [list $low $high]
}

proc span_free {low high spans} {
    foreach span $spans {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Places the masters in order on the rows nearest the centre, each row within the window around
# the centre's x, on free sites clear of the straps. Returns the instances, FIRM (FIXED in DEF).
proc place_row_group {names masters center_x center_y window straps} {
    set block [ord::get_db_block]
    set placed {}
    set index 0
    foreach entry [rows_near $center_y] {
        if {$index >= [llength $masters]} break
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set obstacles [concat [row_obstacles $row] $straps]
        set low [expr {max([$box xMin], $center_x - $window / 2)}]
        set low [expr {[$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {min([$box xMax], $center_x + $window / 2)}]
        set x $low
        while {$index < [llength $masters]} {
            set master [lindex $masters $index]
            set width [$master getWidth]
            while {$x + $width <= $high && ![span_free $x [expr {$x + $width}] $obstacles]} {
                incr x $site_width
            }
            if {$x + $width > $high} break
            set inst [odb::dbInst_create $block $master [lindex $names $index]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            lappend obstacles [list $x [expr {$x + $width}]]
            add_fixed_span $row $x [expr {$x + $width}]
            lappend placed $inst
            incr x $width
            incr index
        }
    }
    if {$index < [llength $masters]} {
        error "no room for [lindex $names $index] near [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}]"
    }
    return $placed
}

# Each cluster of the plan gets the cells of the mix. The tie-low cell drives every signal input,
# clocks included, so that no spare switches; outputs stay open. Gates and ties are kept from
# repair; the flops stay free of the attribute, which stops the clock tree builder.
proc place_spare_clusters {mix_file cluster_file strap_layers} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set straps [strap_spans $strap_layers [expr {$dbu / 50}]]
    collect_fixed_spans
    set mix [read_plan_table $mix_file]
    set count 0
    foreach cluster [read_plan_table $cluster_file] {
        lassign $cluster name x y
        set names {}
        set masters {}
        foreach entry $mix {
            lassign $entry kind master_name copies
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name not found"
            }
            for {set copy 0} {$copy < $copies} {incr copy} {
                lappend names spare_${name}_${kind}_$copy
                lappend masters $master
            }
        }
        set cells [place_row_group $names $masters [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {8 * $dbu}] $straps]
        set low [odb::dbNet_create $block spare_${name}_low]
        foreach inst $cells {
            set master_name [[$inst getMaster] getName]
            if {[string match TIELO* $master_name]} {
                [$inst findITerm L] connect $low
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $low
                }
            }
            if {![string match TIE* $master_name]} {
                incr count
            }
        }
        foreach inst $cells {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
    }
    global_connect
    puts "spares: $count cells in [llength [read_plan_table $cluster_file]] clusters"
}

# The revision's tie pairs side by side, in bit order, beside the registers that match the pattern
proc place_revision_pairs {pair_pattern beside_pattern strap_layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    set registers 0
    set pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $pair_pattern $name]} {
            set cells($name) $inst
        } elseif {[string match $beside_pattern $name] && [[$inst getMaster] isSequential]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr registers
        }
    }
    if {[array size cells] != 32 || $registers == 0} {
        error "[array size cells] revision cells and $registers registers beside which to place them"
    }
    set center_x [expr {$sum_x / $registers}]
    set center_y [expr {$sum_y / $registers}]
    set straps [strap_spans $strap_layers [expr {$dbu / 50}]]
    collect_fixed_spans

    # high cell first in each pair
    set ordered [lmap name [lsort -dictionary [array names cells]] { set cells($name) }]
    foreach {high low} $ordered {
        place_existing_pair $high $low $center_x $center_y [expr {6 * $dbu}] $straps
    }
    foreach inst $ordered {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $net setDoNotTouch 1
            }
        }
    }
    puts [format "revision: %d tie cells beside %.3f %.3f" [llength $ordered] \
        [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
}

# Two existing cells abutted on the nearest row with room for both, clear of straps and fixed cells
proc place_existing_pair {first second center_x center_y window straps} {
    set first_width [[$first getMaster] getWidth]
    set width [expr {$first_width + [[$second getMaster] getWidth]}]
    foreach entry [rows_near $center_y] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set obstacles [concat [row_obstacles $row] $straps]
        set low [expr {max([$box xMin], $center_x - $window / 2)}]
        set low [expr {[$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {min([$box xMax], $center_x + $window / 2)}]
        for {set x $low} {$x + $width <= $high} {incr x $site_width} {
            if {[span_free $x [expr {$x + $width}] $obstacles]} {
                foreach inst [list $first $second] inst_x [list $x [expr {$x + $first_width}]] {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $inst_x [$box yMin]
                    $inst setPlacementStatus FIRM
                }
                add_fixed_span $row $x [expr {$x + $width}]
                return
            }
        }
    }
    error "no room for the revision pair [$first getName]"
}
