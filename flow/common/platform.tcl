# Kit views, corners, parasitics and hooks, shared by every layout stage

# Repair and timing corners
proc read_kit_libraries {} {
    define_corners slow fast
    foreach lib $::env(KIT_LIBS_SS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(KIT_LIBS_FF) {
        read_liberty -corner fast $lib
    }
}

proc read_kit_lefs {} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) {
        read_lef $lef
    }
}

proc set_kit_parasitics {} {
    source $::env(KIT_RC_TCL)
    # The platform's clock wire value stands for M2; the tree runs on M5 and above.
    set_wire_rc -clock -layer M5
}

# Netlist of synthesis
proc load_netlist {netlist top} {
    read_kit_lefs
    read_kit_libraries
    read_verilog $netlist
    link_design $top
    set_kit_parasitics
    set_dont_use $::env(KIT_DONT_USE)
}

# Database of an earlier stage
proc load_stage {database} {
    read_kit_libraries
    read_db $database
    set_kit_parasitics
    set_dont_use $::env(KIT_DONT_USE)
}

# Constraints as the flow times them: scan enable free, propagated clocks once the tree stands
proc read_flow_constraints {{tree_built 0}} {
    set ::flow_scan_free 1
    set ::clock_tree_built $tree_built
    read_sdc $::env(HS_SDC)
}

# Tool-specific settings of a stage, kept apart from these scripts
proc run_hook {stage} {
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
        source $hook
    }
}

proc save_stage {name} {
    write_db $::env(HS_DIR)/$name.odb
}

# Timing summary of a stage at both corners
proc report_stage {name} {
    set report $::env(HS_REPORTS)/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
    set summary [open $::env(HS_REPORTS)/$name.summary w]
    foreach corner {slow fast} {
        puts $summary "$corner setup_wns [format %.1f [worst_slack -max -corner $corner]] setup_tns [format %.1f [total_negative_slack -max -corner $corner]]"
        puts $summary "$corner hold_wns [format %.1f [worst_slack -min -corner $corner]] hold_tns [format %.1f [total_negative_slack -min -corner $corner]]"
    }
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $summary "cells $cells area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]"
    close $summary
    puts [exec cat $::env(HS_REPORTS)/$name.summary]
}
