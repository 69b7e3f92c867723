# Global routing and repair on routed estimates
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_top_stage 6_cts
read_top_constraints 1

# Each layer keeps a quarter of its tracks in hand for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25

run_hook keitele_tsa_global_route

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Port registers back within 38 ps of the mean at this estimate. The routed layout's lead came out
# up to 11 ps longer, and sign-off's mean 5 to 7 ps later than the flow's, inside its 58.8 ps.
foreach line [hold_port_window core_clk 38] {
    puts "clock: $line"
}
global_connect
detailed_placement
estimate_parasitics -global_routing

# The tree stage's hold buffers were sized on placement estimates, which put the port registers 10
# to 15 ps later than routing does. They come out, and hold is repaired on the routed estimate.
set hold_buffers [lmap inst [get_cells hold*] { get_full_name $inst }]
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
    puts "hold: [llength $hold_buffers] buffers of the tree stage removed"
}
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_top_stage 7_global_route
save_top_stage 7_global_route
