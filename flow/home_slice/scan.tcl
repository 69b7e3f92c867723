# First placement, scan chains stitched by place, pins placed again toward their logic

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/scan.tcl
source [file dirname [info script]]/pins.tcl

load_stage $::env(HS_DIR)/3_pdn.odb
read_flow_constraints
run_hook scan

global_placement -density 0.68 -skip_routability

# Eight core chains in strips across the tile, one ring chain; four columns a strip bring
# each chain back to the scan edge
set lengths [concat [stitch_chains core_clk 0 8 4] [stitch_chains ring_clk 8 1 4]]

# Chain lengths against the plan's limit; a longer chain is reported, not cut, since the
# scan ports are frozen and the count of flops is the RTL's
set report [open $::env(HS_REPORTS)/4_scan_chains.txt w]
set longest_allowed 1000
foreach length $lengths chain {0 1 2 3 4 5 6 7 8} {
    set verdict [expr {$length > $longest_allowed ? "over the limit of $longest_allowed" : "within the limit"}]
    puts $report "chain $chain flops $length $verdict"
    if {$length > $longest_allowed} {
        puts "WARNING: scan chain $chain holds $length flops, over the limit of $longest_allowed"
    }
}
close $report

# Pins again, now toward the placed logic
place_tile_pins

save_stage 4_scan
