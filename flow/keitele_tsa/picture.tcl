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

set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
