# Clock trees of both clocks, chains ordered along them, then setup and hold repair

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/clock_tree.tcl
source $::env(FLOW_COMMON)/scan.tcl

load_stage $::env(HS_DIR)/5_place.odb
read_flow_constraints
run_hook cts

# Gates at the centre of their registers, so that each gated branch starts at its loads
foreach port {core_clk ring_clk} {
    place_clock_gates $port
}
detailed_placement

# Trees of BUFx4 and BUFx6f below a BUFx12f root, all super-low threshold. Branches that start at
# their registers are short enough for these small buffers, which draw far less internal power on
# each edge than the BUFx12f and BUFx8 that the builder otherwise picks, and the super-low
# threshold takes about a third off each of the tree's five to seven stages. The skew bound keeps
# port registers near the mean arrival.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
    -max_skew 30 -max_slew 70
detailed_placement

# Port budgets count from the mean arrival at the registers once the tree stands
read_flow_constraints 1
estimate_parasitics -placement

# Chains again, in the order of the trees, four columns a chain as at stitching
puts "scan: chains ordered along the trees, [restitch_chains 0 9 4] link cells removed"
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 4
# hold cells on shared input nets take setup slack; a second setup pass wins it back
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(HS_REPORTS)/6_cts_skew.rpt
report_clock_latency -corner slow -digits 1 >> $::env(HS_REPORTS)/6_cts_skew.rpt
report_clock_latency -corner fast -digits 1 >> $::env(HS_REPORTS)/6_cts_skew.rpt
report_stage 6_cts
save_stage 6_cts
