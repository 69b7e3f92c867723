# Repair on extracted parasitics of the routed top, with routing and extraction again after each round
repair_routed_timing -setup_margin 20 -hold_margin 5 -extract_args [list -ext_model_file $::env(KIT_RCX_RULES)]

# Mend markers that the router's last iterations left, then fail on any that remain
set remaining [finish_route]
if {$remaining > 0} {
    error "finish_route left $remaining routing markers"
}
