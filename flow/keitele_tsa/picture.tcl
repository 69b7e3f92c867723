# Layout picture from a DEF
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
