# Tile outline, rows, tracks, pins, taps and scan flops

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/scan.tcl
source [file dirname [info script]]/pins.tcl

load_netlist $::env(HS_DIR)/synth.v home_slice
read_flow_constraints
run_hook floorplan

# Cell area with each flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Outline frozen with the RTL of release 1.1, when 62% of its cell area and an aspect of 1.6
# gave 240 rows of 1,909 sites
foreach lib [$db getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows 240
set sites 1909
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margin of two rows above and below, twenty sites left and right, for the pin escapes
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Scan flops in place of plain ones
puts "scan: [swap_scan_flops scan_en] flops swapped"

# Pins
place_tile_pins

# Taps every 25 um, within the kit's reach of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

set_routing_layers -signal M2-M6 -clock M4-M6
save_stage 2_floorplan
