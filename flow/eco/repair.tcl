# Change order, third stage: setup and hold of the patched paths on extracted wires, as the
# release's own repair on the routed tile

source $::env(FLOW_COMMON)/platform.tcl
source [file dirname [info script]]/eco.tcl

load_stage $::env(HS_DIR)/11_route.odb
read_flow_constraints 1
read_spef $::env(HS_DIR)/11_route.spef
run_hook eco_repair

set before [inst_records]
write_net_records $::env(HS_DIR)/nets_repair.txt
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 4
repair_timing -setup -setup_margin 20

# New and resized cells find room; the rest stay
set changed {}
dict for {name record} [inst_records] {
    if {![dict exists $before $name] || [dict get $before $name] ne $record} {
        lappend changed [[ord::get_db_block] findInst $name]
    }
}
set locked [lock_unchanged_cells $changed]
detailed_placement
unlock_cells $locked
check_placement
set destroyed [destroy_changed_wires $::env(HS_DIR)/nets_repair.txt]
set log [open $::env(HS_REPORTS)/12_repair.log w]
puts $log "cells added or changed [llength $changed]: [lmap inst $changed { $inst getName }]"
puts $log "wires destroyed on [llength $destroyed] nets: [join $destroyed { }]"
close $log
global_route -end_incremental
detailed_route -output_drc $::env(HS_REPORTS)/12_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $::env(HS_REPORTS)/12_repair_antenna.rpt

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(HS_DIR)/12_repair.spef
read_spef $::env(HS_DIR)/12_repair.spef
report_stage 12_repair
save_stage 12_repair
