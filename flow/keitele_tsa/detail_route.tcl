# Detailed routing
source [file join [file dirname [info script]] setup.tcl]

load_top_stage 7_global_route
read_top_constraints 1
run_hook keitele_tsa_detail_route

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
check_wiring

save_top_stage 8_detail_route
