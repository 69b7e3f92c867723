# Change order, last stage: fill, checks, the cells changed against the release, and the final
# layout, netlist and parasitics

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/census.tcl
source [file dirname [info script]]/eco.tcl

load_stage $::env(HS_DIR)/12_repair.odb
read_flow_constraints 1
run_hook eco_final

filler_placement $::env(KIT_FILL_CELLS)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $::env(HS_REPORTS)/final_drc.rpt

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(HS_DIR)/final.spef
read_spef $::env(HS_DIR)/final.spef
report_stage final
report_clock_skew > $::env(HS_REPORTS)/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(HS_REPORTS)/final_limits.rpt
report_added_cells $::env(HS_DIR)/synth.v $::env(HS_REPORTS)/final_cells.txt

# Cells against the routed tile of the release
set records [open $::env(HS_DIR)/cells_before.txt]
set before [read $records]
close $records
write_patch_census $before [inst_records] $::env(HS_REPORTS)/final_patch_cells.txt

write_def $::env(HS_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(HS_DIR)/final.v
write_sdc $::env(HS_DIR)/final.sdc
save_stage final
