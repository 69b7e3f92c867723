# Change order, first stage: the functional patch on the routed tile of the release, the new
# cells placed beside their logic with every other cell locked, and the new flops stitched
# into the scan chains

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/scan.tcl
source [file dirname [info script]]/eco.tcl

load_stage $::env(ECO_START)
read_flow_constraints 1
source $::env(ECO_PATCH_DATA)
run_hook eco_patch

set db [ord::get_db]
set block [ord::get_db_block]
set log [open $::env(HS_REPORTS)/10_patch.log w]

# Cells and nets before the change, for the census and the router
set before [inst_records]
set records [open $::env(HS_DIR)/cells_before.txt w]
puts $records $before
close $records
write_net_records $::env(HS_DIR)/nets_before.txt
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
remove_fillers

# New registers as scan flops, cone cells as synthesis mapped them
set created {}
set new_flops {}
foreach entry $patch_registers {
    lassign $entry name master pins clock
    regsub {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    lappend created $inst
    lappend new_flops [list $inst $clock]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}
foreach entry $patch_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco$name]
    lappend created $inst
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}
puts $log "created [llength $created] cells"

# Changed registers take their new data; what fed them before and serves nothing else goes
set released {}
foreach entry $patch_targets {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    puts $log "reconnected $name/$pin"
}
set removed [sweep_dead_cells $released]
puts $log "removed [llength $removed] cells: [join $removed { }]"

# Placement beside the connected logic; nothing else moves
foreach inst $created {
    place_at_connections $inst
}
foreach inst $created {
    place_at_connections $inst
}
set locked [lock_unchanged_cells $created]
detailed_placement
unlock_cells $locked
check_placement

# Clock and scan enable from the nearest flop on the same clock: a leaf of the tree, or of the
# clock gate that serves the neighbours
foreach entry $new_flops {
    lassign $entry inst clock
    set neighbour [nearest_flop $inst $clock]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    puts $log "[$inst getName] clock and scan enable of [$neighbour getName]"
}
set new_flops [lmap entry $new_flops { lindex $entry 0 }]
set lengths [stitch_new_flops $new_flops 1000 $log]
puts $log "chain lengths $lengths"

set after [inst_records]
write_patch_census $before $after $::env(HS_REPORTS)/10_patch_cells.txt

# Wires of the nets whose pins changed or moved go; the router draws them again
set destroyed [destroy_changed_wires $::env(HS_DIR)/nets_before.txt]
puts $log "wires destroyed on [llength $destroyed] nets: [join $destroyed { }]"
close $log
global_route -end_incremental -congestion_report_file $::env(HS_REPORTS)/10_patch_congestion.rpt

report_stage 10_patch
save_stage 10_patch
