# Picture of a layout from its DEF, without fill, for the documents

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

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

# Supply straps and fillers hidden, so that cells and signal wires show; a marked picture hides
# the signal wires too
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false}]
if {[info exists ::env(PICTURE_MARKS)]} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
