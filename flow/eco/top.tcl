# Change order at the top: the release's routed top with the changed tile's timing views. The
# layout is written out as it stands; only the timing is new.

source [file join [file dirname [info script]] ../keitele_tsa/setup.tcl]

read_libraries
read_db $::env(ECO_TOP_START)
set_parasitics
set_top_routing_layers
read_top_constraints 1
read_spef $::env(ECO_TOP_SPEF)

report_clock_skew
report_top_stage final

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
file copy -force $::env(ECO_TOP_SPEF) $build/final.spef
