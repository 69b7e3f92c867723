# Placement of the spine and the edge bands
source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/spares.tcl

load_top_stage 4_pdn
read_top_constraints

# Port buffers
# Every port that switches gets a buffer; test_mode is under case analysis, which the port pass skips.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports test_mode]] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

run_hook keitele_tsa_place

# Placement regions
# Each request allocator stays beside its tile. Synthesis keeps module names on registers only, so a
# region holds the allocator's registers and its multiplexer follows them to the tile's pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "home_slice"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set tile_boxes $index [$inst getBBox]
    }
}
set spine_bottom [[dict get $tile_boxes 4] yMax]
set spine_top [[dict get $tile_boxes 0] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc fence {name x1 y1 x2 y2 patterns} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    return $members
}

# A port's input and grant output registers stay at its pins, in the band the pins span, with room
# for five times their area; the queue and hash between them go where the buses want them.
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set low [$die yMax]
    set high [$die yMin]
    foreach bterm [$block getBTerms] {
        if {![string match "cluster${cluster}_*" [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set members {}
    foreach register {input_data input_valid ready grant_data_register grant_valid_register u_input_gate} {
        lappend members "u_port_${cluster}.${register}*"
    }
    set area 0.0
    foreach inst [$block getInsts] {
        foreach pattern $members {
            if {[string match $pattern [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    set depth [expr {round(5 * $area / ($high - $low))}]
    if {$cluster < 4} {
        set x1 [$die xMin]
        set x2 [expr {$x1 + $depth}]
    } else {
        set x2 [$die xMax]
        set x1 [expr {$x2 - $depth}]
    }
    set count [fence port_$cluster $x1 $low $x2 $high $members]
    puts [format "region port_%d: %d cells in %.1f x %.1f um" $cluster $count \
              [expr {double($x2 - $x1) / $dbu}] [expr {double($high - $low) / $dbu}]]
}

# An allocator's own registers are few; its box sits at the middle of its tile's crossbar pins.
for {set slice 0} {$slice < 8} {incr slice} {
    set tile [$block findInst u_slice_$slice]
    set xs {}
    foreach iterm [$tile getITerms] {
        if {[string match "req_*" [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set half_width [expr {10 * $dbu}]
    set height [expr {4 * $dbu}]
    if {$slice < 4} {
        set y2 $spine_top
        set y1 [expr {$y2 - $height}]
    } else {
        set y1 $spine_bottom
        set y2 [expr {$y1 + $height}]
    }
    set count [fence request_allocator_$slice [expr {$middle - $half_width}] $y1 [expr {$middle + $half_width}] $y2 \
                   [list "u_request_allocator_${slice}.*"]]
    puts "region request_allocator_$slice: $count registers"
}

# The core reset's synchronizer stays in the spine under its port, within reach of the spine's spare
# clusters; left free, the placer may pull its first stage up into the north edge band beside the
# port, 75 um from the nearest spare.
set reset_port [[$block findBTerm core_rst_n] getBBox]
set reset_x [expr {([$reset_port xMin] + [$reset_port xMax]) / 2}]
set count [fence core_reset_sync [expr {$reset_x - 10 * $dbu}] [expr {$spine_top - 6 * $dbu}] \
               [expr {$reset_x + 10 * $dbu}] $spine_top [list "u_core_reset_sync.*"]]
puts "region core_reset_sync: $count registers"

# Spare clusters, fixed clear of the M3 straps, so that the placer spreads the logic around them
place_spare_clusters $::env(FLOW_COMMON)/spare_cells.csv [file dirname [info script]]/spare_clusters.csv M3

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# The revision's tie pairs beside the ring node's registers, kept from the tie repair below
place_revision_pairs {u_ring_registers.u_revision.*} {u_ring_node.*} M3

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
