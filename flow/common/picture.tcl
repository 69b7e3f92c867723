# Picture of a layout from its DEF, without fill, for the documents

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
