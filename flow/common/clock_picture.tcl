# Picture of a level's clock distribution: the wires of the clock nets alone over the cells, with
# the trunk's cells (or the tree's root and gates) outlined on a layer above them
#   PICTURE_DEF, PICTURE_LEFS, PICTURE_MARKS (pairs of cell name pattern and layer), PICTURE_WIDTH,
#   PICTURE_FILE, PICTURE_UPPER (1: leave out the nets that reach registers)

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# A net that reaches a register's clock pin, other than a clock gate's
proc reaches_register {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}
set upper [expr {[info exists ::env(PICTURE_UPPER)] && $::env(PICTURE_UPPER)}]

set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        continue
    }
    if {[$net getSigType] eq "CLOCK" && !($upper && [reaches_register $net])} {
        incr kept
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$kept == 0} {
    error "picture: no clock net in $::env(PICTURE_DEF)"
}

# Blockages and obstructions of the layout would hide the marks
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

foreach {pattern layer_name} $::env(PICTURE_MARKS) {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set marked 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] \
            [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]
        incr marked
    }
    if {$marked == 0} {
        error "picture: no cell matches $pattern"
    }
}
puts "picture: $kept clock nets"

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Instances/Physical/Fill\ cell false} -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Regions false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
