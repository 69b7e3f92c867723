# First placement, scan chains stitched by place, pins placed again toward their logic

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/scan.tcl

load_stage $::env(HS_DIR)/3_pdn.odb
read_flow_constraints
run_hook scan

global_placement -density 0.68 -skip_routability

# Eight core chains in strips across the tile, one ring chain; four columns a strip bring
# each chain back to the scan edge
puts "scan: core chains [stitch_chains core_clk 0 8 4]"
puts "scan: ring chain [stitch_chains ring_clk 8 1 4]"

# Scan enable reaches every flop: a buffer tree, sized by the design repair later
set_io_pin_constraint -region top:* -pin_names [get_ports {req_* grant_* core_clk core_rst_n scan_en}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:* -pin_names [get_ports {ring_in_* ring_clk ring_rst_n}]
set_io_pin_constraint -region right:* -pin_names [get_ports {ring_out_*}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 4_scan
write_verilog $::env(HS_DIR)/4_scan.v
