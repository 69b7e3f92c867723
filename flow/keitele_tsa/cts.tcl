# Clock trees of core_clk and ring_clk, then repair against the built tree
source [file join [file dirname [info script]] setup.tcl]

load_top_stage 5_place
read_top_constraints
run_hook keitele_tsa_cts

estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -max_skew 30
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
read_top_constraints 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_top_stage 6_cts
save_top_stage 6_cts
