# Picture of a layout from its DEF, without fill, for the documents

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and fillers hidden, so that cells and signal wires show
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_FILE)
