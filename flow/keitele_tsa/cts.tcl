# Clock trees of core_clk and ring_clk, the ports' input gates moved ahead, chains ordered along
# the tree, then repair against the built tree
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source $::env(FLOW_COMMON)/scan.tcl

load_top_stage 5_place
read_top_constraints
run_hook keitele_tsa_cts

# Our own trunk from the port to the tile pins (clock_tree.tcl), then the tree builder below each
# column's group buffer for the top's registers, from super-low-threshold BUFx4 and BUFx6f as in
# the tile
estimate_parasitics -placement
set groups [build_core_trunk]
global_connect
detailed_placement
estimate_parasitics -placement
set group_nets [lmap entry $groups { [output_net [lindex $entry 0]] getName }]
set ring_net [[[[ord::get_db_block] findBTerm ring_clk] getNet] getName]

# Leaves of our own below the clock gates, which the builder leaves alone (clock_tree.tcl)
puts "clock: [gate_leaves BUFx6f_ASAP7_75t_SL 20] leaf buffers below the clock gates"
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $group_nets [list $ring_net]] -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} -sink_clustering_enable -max_skew 30 -max_slew 70
detailed_placement
read_top_constraints 1
estimate_parasitics -placement

# The builder does not see the tiles' own trees below the group buffers, so each group is held
# back by delay buffers until its registers stand level with the tiles' registers
set internal [tile_insertion_delay $::env(TILE_LIB_SLOW) core_clk]
puts [format "clock: tile core_clk tree %.1f ps at the slow corner" $internal]
foreach line [balance_register_groups $groups $internal 15] {
    puts "clock: $line"
}
global_connect
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
read_top_constraints 1
estimate_parasitics -placement

# Input registers of the cluster ports ahead of the mean: up the tree, a level at a time, until they
# lead it by 20 ps at the fast corner, where hold is checked, then back by delay buffers to 40 ps
# at the slow corner. Sign-off allows port registers 58.8 ps from the mean, and the step after
# global routing trims a lead over 38 ps.
foreach line [tap_input_gates core_clk 20 40] {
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
