# Placement of the spine and the edge bands
source [file join [file dirname [info script]] setup.tcl]

load_top_stage 4_pdn
read_top_constraints

# Port buffers
# Every port that switches gets a buffer; test_mode is under case analysis, which the port pass skips.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports test_mode]] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

run_hook keitele_tsa_place

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_top_stage 5_place
save_top_stage 5_place
