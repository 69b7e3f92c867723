# Views, corners and settings of the top's stages, on top of the kit's common ones

source $::env(FLOW_COMMON)/platform.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set reports $::env(TOP_REPORTS)

# The tile's timing views join the kit's corners.
proc read_libraries {} {
    read_kit_libraries
    read_liberty -corner slow $::env(TILE_LIB_SLOW)
    read_liberty -corner fast $::env(TILE_LIB_FAST)
}

proc set_parasitics {} {
    set_kit_parasitics
    # The platform gives M8 and M9 no resistance; the extraction rules' values let the grid be analysed.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Top signals route up to M7; M8 and M9 carry supply only.
proc set_top_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_top_netlist {netlist} {
    read_kit_lefs
    read_lef $::env(TILE_LEF)
    read_libraries
    read_verilog $netlist
    link_design keitele_tsa
    set_parasitics
    set_dont_use $::env(TOP_DONT_USE)
    run_hook keitele_tsa_settings
}

proc load_top_stage {name} {
    read_libraries
    read_db $::env(TOP_DIR)/$name.odb
    set_parasitics
    set_top_routing_layers
    set_dont_use $::env(TOP_DONT_USE)
    run_hook keitele_tsa_settings
}

proc read_top_constraints {{tree_built 0}} {
    set ::flow_scan_free 1
    set ::clock_tree_built $tree_built
    read_sdc $::env(TOP_SDC)
}

proc save_top_stage {name} {
    write_db $::env(TOP_DIR)/$name.odb
}

# Slack at both corners and the cell count, beside the paths of the stage
proc report_top_stage {name} {
    set file $::env(TOP_REPORTS)/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
    set lines {}
    foreach corner {slow fast} {
        lappend lines "$corner setup_wns [format %.1f [worst_slack -max -corner $corner]] setup_tns [format %.1f [total_negative_slack -max -corner $corner]]"
        lappend lines "$corner hold_wns [format %.1f [worst_slack -min -corner $corner]] hold_tns [format %.1f [total_negative_slack -min -corner $corner]]"
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
    }
    lappend lines "cells $cells"
    set summary [open $::env(TOP_REPORTS)/$name.summary w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}
