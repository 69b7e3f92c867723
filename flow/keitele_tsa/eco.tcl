# Timing repair on extracted parasitics of the routed design
source [file join [file dirname [info script]] setup.tcl]

load_top_stage 8_detail_route
read_top_constraints 1
set_extraction_rules_file $::env(KIT_RCX_RULES)
run_hook keitele_tsa_eco

# The database is written before the extraction, which drops the router's patches.
save_top_stage 9_eco

extract_parasitics -for_timing
report_top_stage 9_eco
