# Filler and decoupling cells in every free site
source [file join [file dirname [info script]] setup.tcl]

load_top_stage 9_eco

# Each threshold has its own fillers, which sit beside the cells of that threshold.
filler_placement $::env(KIT_FILL_CELLS)
global_connect
check_placement

save_top_stage 10_fill
