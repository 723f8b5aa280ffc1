# Timing repair of the routed block, one round, with laypnr's own options
# The timer holds sign-off's parasitics, read from SPEF. Cells stay where they are and the clock tree as it is,
# and no buffer is taken out, so that the round can legalize and route exactly the cells and nets that changed.
# Hold repair pads only the ends under the margin.

repair_timing -hold -hold_margin $::routed_hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp
repair_timing -setup -setup_margin $::routed_setup_margin -skip_cell_moves -skip_last_gasp -skip_buffer_removal
