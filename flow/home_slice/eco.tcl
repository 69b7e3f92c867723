# Engineering change on the routed tile: the last setup and hold misses on extracted wires

source $::env(FLOW_COMMON)/platform.tcl

load_stage $::env(HS_DIR)/8_route.odb
read_flow_constraints 1
read_spef $::env(HS_DIR)/8_route.spef
run_hook eco

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 4
# hold cells on shared input nets take setup slack; a second setup pass wins it back
repair_timing -setup -setup_margin 20
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(HS_REPORTS)/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(HS_DIR)/9_eco.spef
read_spef $::env(HS_DIR)/9_eco.spef
report_stage 9_eco
save_stage 9_eco
