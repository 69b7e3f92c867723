# Synthesis of one level to a flat gate netlist

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use -quiet $pattern
}

# Registers stay as written, so that the layout can be proved register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Constraints, with the flow's scan enable held as in functional mode
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

file mkdir $reports
synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
