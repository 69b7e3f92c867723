# keitele_tsa scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Test mode: the reset ports bypass the synchronizers, so the tester controls every reset.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Ports of the core clock
# Scan bits 0 to 67 are the tiles' and the top's core chains; bit 68 is the ring chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 68} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {cluster*_req_valid cluster*_req_data* core_rst_n scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {cluster*_req_ready cluster*_grant_valid cluster*_grant_data*} $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports of the ring clock
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[68]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[68]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# Reset synchronizers
# In test mode the raw reset ports drive the resets and the synchronizers' own flops drive nothing,
# so the removal checks of those flops against the raw ports are void.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.*]

# Clock domain crossings
# Seed and snapshot words cross as held data behind a synchronized toggle; with both clocks at the
# shift period, one period bounds the skew between the word and its toggle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
