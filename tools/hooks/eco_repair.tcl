# Routed timing repair of the late kit ECO, with the layout tool's own command
# It extracts with the late rules, repairs setup and hold, routes the changes and keeps only rounds that gain.
# Hold repair pads only the ends under the margin. By default it also pads ends that meet the margin narrowly,
# which on the frozen layout took 2,600 more buffers from the ECO's change budget.

repair_routed_timing -extract_args [list -ext_model_file $::eco_rules] \
    -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin -hold_args {-hold_missed_only}
