# Timing-driven placement, port buffers and design repair

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/spares.tcl

load_stage $::env(HS_DIR)/4_scan.odb
read_flow_constraints
run_hook place

# Each switching port gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# No endpoint without a constraint. The spare flops' clocks are tied, so they come after this check.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_faults [string trim [sta::redirect_string_end]]
if {$setup_faults ne ""} {
    puts $setup_faults
    error "the constraints leave endpoints or clocks unchecked"
}

# Spare clusters, fixed clear of the M5 straps, so that the placer spreads the logic around them
place_spare_clusters $::env(FLOW_COMMON)/spare_cells.csv [file dirname [info script]]/spare_clusters.csv M5

global_placement -timing_driven -routability_driven -density 0.70

# The design repair also builds the scan enable's buffer tree
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
detailed_placement
optimize_mirroring
check_placement

# No cell without its supplies
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are not connected"
}

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog -remove_cells {TAPCELL*} $::env(HS_DIR)/5_place.v
write_def $::env(HS_DIR)/5_place.def
