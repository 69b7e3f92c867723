# Home slice tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Crossbar port and core reset
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 650 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 900 [get_ports grant_pop]
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*] grant_pop core_rst_n}]
set_output_delay {*}$core_outside -max 900 [get_ports {req_ready grant_valid grant_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready grant_valid grant_data[*]}]

# Core scan chains
set_input_delay {*}$core_outside -max 650 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 900 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Scan enable
# Held low in this mode. The layout flow sets flow_scan_free, so that repair also sees the
# shift paths through the scan multiplexers.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Configuration ring, ring reset and ring scan chain
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[8]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]

# Crossings between the clocks
# Configuration and snapshots cross as held data behind a synchronized toggle, so only the
# settling time matters: the path is bounded to one core period regardless of the trees.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
