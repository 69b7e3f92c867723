# Clock trees of core_clk and ring_clk, the ports' input gates moved ahead, chains ordered along
# the tree, then repair against the built tree
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source $::env(FLOW_COMMON)/scan.tcl

load_top_stage 5_place
read_top_constraints
run_hook keitele_tsa_cts

# The tree builder balances the top's registers against the tiles' clock pins plus the internal
# insertion delay of the tile's Liberty view. BUFx4 and BUFx6f below the root draw less internal
# power on each edge than BUFx8 and BUFx12f, as in the tile.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
    -sink_clustering_enable -max_skew 30
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
read_top_constraints 1
estimate_parasitics -placement

# Input registers of the cluster ports ahead of the mean at the slow corner by 28 ps at most: up the
# tree as far as 90 ps ahead, then back by delay buffers. Their lead grows by up to 20 ps once the
# top is routed, and sign-off allows port registers 58.8 ps from the mean.
foreach line [tap_input_gates core_clk 90 28] {
    puts "clock: $line"
}
global_connect
detailed_placement
read_top_constraints 1
estimate_parasitics -placement

# The top's core chains again, in the order of the tree, eight columns a chain as at stitching
puts "scan: top chains ordered along the tree, [restitch_chains 64 4 8] link cells removed"
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_top_stage 6_cts
save_top_stage 6_cts
