# Clock trees of both clocks, then setup and hold repair against the built trees

source $::env(FLOW_COMMON)/platform.tcl

load_stage $::env(HS_DIR)/5_place.odb
read_flow_constraints
run_hook cts

# Regular-threshold buffers only; the skew bound keeps port registers near the mean arrival
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30 -max_slew 70
detailed_placement

# Port budgets count from the mean arrival at the registers once the tree stands
read_flow_constraints 1
estimate_parasitics -placement
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 4
# hold cells on shared input nets take setup slack; a second setup pass wins it back
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(HS_REPORTS)/6_cts_skew.rpt
report_stage 6_cts
save_stage 6_cts
