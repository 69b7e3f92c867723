# keitele_tsa mission mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Mission mode: the reset synchronizers drive the resets, not the raw reset ports.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_free]} {
    # Mission mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Cluster ports on core_clk
set core [at_mean_arrival core_clk]
set cluster_inputs [get_ports {cluster*_req_valid cluster*_req_data*}]
set cluster_outputs [get_ports {cluster*_req_ready cluster*_grant_valid cluster*_grant_data*}]
set_input_delay {*}$core -max 530 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 530 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# Ring ports on ring_clk
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports
# Bits 0 to 67 are the tiles' and the top's core chains, bit 68 the ring chain. With scan_en low
# they carry no mission data; they get the cluster and ring ports' budgets, and shift mode times
# the chains.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 68} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 530 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 530 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[68]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[68]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[68]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[68]}]
if {[info exists ::flow_scan_free]} {
    # The layout flow leaves scan_en free, so that shift paths get hold repair too.
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
}

# Asynchronous resets
# Each reset is asserted asynchronously and released through its synchronizer, so its paths get a
# bound and no hold check. The gated outputs must fall within one period of their clock after the
# assertion; their bound adds the output's external delay, which it counts against.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {1176 + 530}] -ignore_clock_latency -from [get_ports core_rst_n] -to $cluster_outputs
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay [expr {10000 + 4000}] -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_outputs
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Seed and snapshot words cross as held data behind a toggle that takes two destination edges to
# synchronize; one core period bounds the skew between the word and its toggle.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
