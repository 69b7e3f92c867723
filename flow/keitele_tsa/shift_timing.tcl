# Timing of the final layout in scan shift mode, in a session of its own
source [file join [file dirname [info script]] setup.tcl]

load_top_stage final
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
read_spef $build/final.spef

report_top_stage final_shift
