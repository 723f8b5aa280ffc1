# Routed repair with laypnr's own command: extract, repair setup and hold, reroute, undo rounds that lose
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::routed_rules] -route_args [list -droute_end_iter 64]
