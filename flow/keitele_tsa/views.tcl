# Hand-off views of the routed top. Liberty is written one corner a session, since a session
# with several corners gives every view the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set views $::env(TOP_DIR)/views

if {$corner eq "abstract"} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(TILE_LEF)
    read_db $::env(TOP_DIR)/final.odb
    write_abstract_lef -bloat_occupied_layers $views/keitele_tsa.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/keitele_tsa.v
    file copy -force $::env(TOP_DIR)/final.spef $views/keitele_tsa.spef
    file copy -force $::env(TOP_DIR)/final.gds $views/keitele_tsa.gds
    file copy -force $::env(TOP_SDC) $views/keitele_tsa_func.sdc
    file copy -force $::env(TOP_SHIFT_SDC) $views/keitele_tsa_shift.sdc
    exit
}

set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib $::env(KIT_LIBS_$kit_corner) {
    read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/home_slice_$corner.lib
read_db $::env(TOP_DIR)/final.odb
source $::env(KIT_RC_TCL)
read_spef $::env(TOP_DIR)/final.spef

# The functional constraints less the drivers of the ports, whose delay the model would
# otherwise count into every arc
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $views/keitele_tsa_views.sdc
write_timing_model -library_name keitele_tsa_$corner -cell_name keitele_tsa $views/keitele_tsa_$corner.lib
