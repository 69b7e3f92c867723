# Scan flops for the top's own registers, stitched by location
source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/scan.tcl

load_top_stage 2_floorplan
read_top_constraints
run_hook keitele_tsa_scan

set block [ord::get_db_block]
puts "scan: [swap_scan_flops scan_en] flops swapped"

# A first placement gives the locations that order the chains.
global_placement -density 0.5 -skip_io

# Core chains 64 to 67: four strips of the spine from west to east, eight columns each
puts "scan: core chains of [join [stitch_chains core_clk 64 4 8] {, }] flops"

# Ring chain: the tiles' ring chains end at tile 7, whose output the RTL gives to scan_out[68];
# the top's ring flops go in between.
set ring_flops {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend ring_flops $inst
    }
}
set order [keep_synchronizers_together [order_strip $ring_flops 2]]
if {[string match *.first_stage* [[lindex $order end] getName]]} {
    error "the ring chain would end on a synchronizer's first stage"
}
set port [$block findBTerm {scan_out[68]}]
set previous [$port getNet]
$port disconnect

# The net keeps the port's name once the port leaves it, which a netlist reads as
# a second driver of the port: give it a name of its own.
$previous rename ring_chain_from_tiles
foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
$port connect $previous
puts "scan: ring chain has [llength $order] top flops after the tiles"

# The placement stage starts afresh from the floorplan.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    $inst setPlacementStatus NONE
}

save_top_stage 3_scan
