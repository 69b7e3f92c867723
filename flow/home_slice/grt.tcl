# Global route, repair on routed parasitics, and the congestion report

source $::env(FLOW_COMMON)/platform.tcl

load_stage $::env(HS_DIR)/6_cts.odb
read_flow_constraints 1
run_hook grt

# Signals on M2 to M6, the tree on M4 to M6; M2 keeps room for pin access under the rails
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M6 0.20
global_route -congestion_report_file $::env(HS_REPORTS)/7_grt_congestion.rpt -verbose

estimate_parasitics -global_routing

# The tree stage's hold buffers were sized on placement estimates. They come out, and hold is
# repaired on the routed estimate.
set hold_buffers [lmap inst [get_cells hold*] { get_full_name $inst }]
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
    puts "hold: [llength $hold_buffers] buffers of the tree stage removed"
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 4
# hold cells on shared input nets take setup slack; a second setup pass wins it back
repair_timing -setup -setup_margin 20
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(HS_REPORTS)/7_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 7_grt
save_stage 7_grt
