# Die, tiles, rows and taps, pins
source [file join [file dirname [info script]] setup.tcl]

load_top_netlist $::env(TOP_DIR)/synth.v
read_top_constraints
run_hook keitele_tsa_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline from the tile's abstract
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "home_slice"} continue
    $inst getName
}]]
if {[llength $tiles] != 8} {
    error "expected eight home_slice instances, found [llength $tiles]"
}
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Tile pins must land on the top's tracks (M4 across the short edges, M5 across the long ones), in
# either orientation; tile origins are on the site grid and the rows.
proc first_pin_centre {master layer} {
    global dbu
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            }
        }
    }
    error "home_slice has no signal pin on $layer"
}

proc on_track {value offset pitch} {
    set steps [expr {($value - $offset) / $pitch}]
    expr {abs($steps - round($steps)) < 1e-4}
}

lassign [first_pin_centre $tile_master M4] - short_edge_pin_y
lassign [first_pin_centre $tile_master M5] long_edge_pin_x -

set edge_rows 16
set tries 0
while {![on_track [expr {$edge_rows * $row_height + $short_edge_pin_y}] 0.012 0.048]} {
    incr edge_rows
    if {[incr tries] > 8} { error "no row puts the south tiles' pins on M4 tracks" }
}
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set spine_rows $::env(SPINE_ROWS)
set tries 0
while {![on_track [expr {($edge_rows + $tile_rows + $spine_rows) * $row_height + $tile_height - $short_edge_pin_y}] 0.012 0.048]} {
    incr spine_rows
    if {[incr tries] > 8} { error "no spine height puts the north tiles' pins on M4 tracks" }
}

set channel_sites [expr {int(ceil(5.0 / $site_width))}]
set tries 0
while {![on_track [expr {$channel_sites * $site_width + $long_edge_pin_x}] 0.012 0.048]} {
    incr channel_sites
    if {[incr tries] > 8} { error "no channel puts the tiles' pins on M5 tracks" }
}
set channel [expr {$channel_sites * $site_width}]
set x_step [expr {8 * $site_width}]
set tile_pitch [expr {ceil(($tile_width + $channel) / $x_step - 1e-6) * $x_step}]

set edge_band [expr {$edge_rows * $row_height}]
set spine_height [expr {$spine_rows * $row_height}]
set die_width [expr {2 * $channel + 3 * $tile_pitch + $tile_width}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {(2 * $edge_rows + 2 * $tile_rows + $spine_rows) * $row_height}]
set spine_bottom [expr {($edge_rows + $tile_rows) * $row_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "Floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um (%d rows) from y %.3f, channels %.3f um" \
          $die_width $die_height $tile_width $tile_height $spine_height $spine_rows $spine_bottom $channel]

# The core stops 20 sites short of the west and east edges, so that the straps of the grid end
# clear of the cluster pins there. It also stops one row short of the south and north edges,
# because the cells of a row on the die edge (gate cut, rails) and the straps that the grid
# extends to the rails would reach past the die.
set core_inset [expr {20 * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $row_height [expr {$die_width - $core_inset}] [expr {$die_height - $row_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_top_routing_layers

# Tiles: north row 0..3 mirrored so that their crossbar edge faces the spine, south row 4..7 upright
foreach name $tiles {
    regexp {(\d+)$} $name -> index
    set column [expr {$index % 4}]
    set x [expr {$channel + $column * $tile_pitch}]
    if {$index < 4} {
        set y $spine_top
        set orientation MX
    } else {
        set y $edge_band
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Rows only in the spine and the two edge bands; channels beside the tiles stay free of cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 20

# Pin plan
proc track_x {x} {
    expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc macro_pin_x {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        }
    }
    error "$port reaches no tile pin"
}

proc place_edge_pin {port x edge} {
    global die_height
    set y [expr {$edge eq "top" ? $die_height : 0}]
    place_pin -pin_name $port -layer M5 -location [list [track_x $x] $y] -force_to_die_boundary
}

# Tile scan chains: each port straight above or below the tile pin that it feeds
foreach name $tiles {
    regexp {(\d+)$} $name -> index
    set edge [expr {$index < 4 ? "top" : "bottom"}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 * $index + $chain}]
        place_edge_pin "scan_in\[$bit\]" [macro_pin_x "scan_in\[$bit\]"] $edge
        place_edge_pin "scan_out\[$bit\]" [macro_pin_x "scan_out\[$bit\]"] $edge
    }
}
place_edge_pin {scan_in[68]} [macro_pin_x {scan_in[68]}] top

# Top chains and control pins in the channels between tiles
set channels {}
lappend channels [expr {$channel / 2}]
for {set gap 1} {$gap < 4} {incr gap} {
    lappend channels [expr {$channel + $gap * $tile_pitch - ($tile_pitch - $tile_width) / 2}]
}
lappend channels [expr {$die_width - $channel / 2}]
for {set chain 0} {$chain < 4} {incr chain} {
    place_edge_pin "scan_in\[[expr {64 + $chain}]\]" [expr {[lindex $channels $chain] + 1.92}] top
    place_edge_pin "scan_out\[[expr {64 + $chain}]\]" [expr {[lindex $channels [expr {$chain + 1}]] - 1.92}] bottom
}
place_edge_pin {scan_out[68]} [expr {[lindex $channels 0] + 1.92}] bottom

# The clock enters at the middle of the north edge, so the tree spreads evenly to both ends of the spine.
set middle [lindex $channels 2]
place_edge_pin core_clk $middle top
place_edge_pin core_rst_n [expr {$middle - 0.96}] top
place_edge_pin test_mode [expr {$middle - 1.92}] top
place_edge_pin scan_en $middle bottom

# Cluster and ring ports on the west and east edges, within the spine
set band [expr {($spine_height - 3.0) / 4}]
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_*}] \
    -region left:[expr {$spine_top - 3.0}]-$spine_top
set_io_pin_constraint -pin_names [get_ports ring_out_*] \
    -region right:$spine_bottom-[expr {$spine_bottom + 3.0}]
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set slot [expr {$cluster % 4}]
    if {$cluster < 4} {
        set top [expr {$spine_top - 3.0 - $slot * $band}]
        set edge left
    } else {
        set top [expr {$spine_top - $slot * $band}]
        set edge right
    }
    set_io_pin_constraint -pin_names [get_ports cluster${cluster}_*] \
        -region $edge:[expr {$top - $band}]-$top
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

report_design_area
save_top_stage 2_floorplan
