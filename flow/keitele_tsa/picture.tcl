# Layout picture from a DEF
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The supply straps on M7 to M9 would hide everything below them; the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] >= 7} {
                odb::dbSBox_destroy $box
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Groups of cells marked by name pattern: each group's cells are outlined as obstructions on
# the given layer, which the picture draws above the cells
if {[info exists ::env(PICTURE_MARKS)]} {
    set block [ord::get_db_block]
    foreach {pattern layer_name} $::env(PICTURE_MARKS) {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                odb::dbObstruction_create $block $layer [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] \
                    [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]
            }
        }
    }
}

set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
# A marked picture hides the signal wires, so that the marks show
set options {}
if {[info exists ::env(PICTURE_MARKS)]} {
    set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image {*}$area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
