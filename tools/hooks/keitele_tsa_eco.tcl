# Repair on extracted parasitics of the routed top, with routing and extraction again after each round
repair_routed_timing -setup_margin 20 -hold_margin 10 -extract_args [list -ext_model_file $::env(KIT_RCX_RULES)]
