# Detailed route

source $::env(FLOW_COMMON)/platform.tcl

load_stage $::env(HS_DIR)/7_grt.odb
read_flow_constraints 1
run_hook route

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M6 0.20
global_route
detailed_route -output_drc $::env(HS_REPORTS)/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $::env(HS_REPORTS)/8_route_antenna.rpt

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(HS_DIR)/8_route.spef
read_spef $::env(HS_DIR)/8_route.spef
report_stage 8_route
save_stage 8_route
