# Tile pins by edge: crossbar port, core clock, reset and scan enable on the spine edge (north),
# scan chains on the far long edge, the ring in on the west and out on the east. Each ring
# output bit mirrors its input bit, so that neighbouring tiles join by straight wires.
proc place_tile_pins {} {
    set_io_pin_constraint -region top:* -pin_names [get_ports {req_* grant_* core_clk core_rst_n scan_en}]
    set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in[*] scan_out[*]}]
    set_io_pin_constraint -region left:* -pin_names [get_ports {ring_in_* ring_clk ring_rst_n}]
    set ring_pairs {ring_in_valid ring_out_valid}
    for {set bit 0} {$bit < 28} {incr bit} {
        lappend ring_pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
    }
    set_io_pin_constraint -mirrored_pins $ring_pairs
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
