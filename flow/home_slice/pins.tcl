# Tile pins by edge: crossbar port, reset and scan enable on the spine edge (north), scan chains on
# the far long edge, the ring in on the west and out on the east. Each ring output bit mirrors its
# input bit, so that neighbouring tiles join by straight wires.
proc place_tile_pins {} {
    # The core clock enters at the middle of the spine edge. The mirrored north row keeps it at the
    # same x, so the top's clock tap of a column reaches both of its tiles at equal length.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    place_pin -pin_name core_clk -layer M5 -location [list $middle [expr {double([$die yMax]) / $dbu}]] \
        -force_to_die_boundary

    set_io_pin_constraint -region top:* -pin_names [get_ports {req_* grant_* core_rst_n scan_en}]
    set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in[*] scan_out[*]}]
    set_io_pin_constraint -region left:* -pin_names [get_ports {ring_in_* ring_clk ring_rst_n}]
    set ring_pairs {ring_in_valid ring_out_valid}
    for {set bit 0} {$bit < 28} {incr bit} {
        lappend ring_pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
    }
    set_io_pin_constraint -mirrored_pins $ring_pairs
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
