# Routed timing repair of the late kit ECO, with the layout tool's own command
# It extracts with the late rules, repairs setup and hold, routes the changes and keeps only rounds that gain.

repair_routed_timing -extract_args [list -ext_model_file $::eco_rules] \
    -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin
