# Change order, second stage: detailed route of the patched nets

source $::env(FLOW_COMMON)/platform.tcl

load_stage $::env(HS_DIR)/10_patch.odb
read_flow_constraints 1
run_hook eco_route

detailed_route -output_drc $::env(HS_REPORTS)/11_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $::env(HS_REPORTS)/11_route_antenna.rpt

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(HS_DIR)/11_route.spef
read_spef $::env(HS_DIR)/11_route.spef
report_stage 11_route
save_stage 11_route
