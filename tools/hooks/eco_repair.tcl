# Timing repair of the late kit ECO, one round, with the layout tool's own options
# The timer holds sign-off's parasitics, read from SPEF. Cells stay where they are and the clock tree as it is,
# and no buffer is taken out, so that the ECO can legalize and route exactly the cells and nets that changed.
# Hold repair pads only the ends under the margin; by default it also pads ends that meet the margin narrowly,
# which on the frozen layout took 2,600 more buffers from the ECO's change budget.

repair_timing -hold -hold_margin $::eco_hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp
repair_timing -setup -setup_margin $::eco_setup_margin -skip_cell_moves -skip_last_gasp -skip_buffer_removal
