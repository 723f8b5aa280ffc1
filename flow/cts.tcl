# Clock tree, timing repair and legal places

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_dont_use $::dont_use

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, which placement leaves out.
buffer_ports -inputs -outputs
detailed_placement

# Trees for clk and ring_clk
# The kit's fanout limit of 8 binds clock nets too, so no leaf cluster takes more than 8 sinks. The skew bound is
# about half the specification's 0.15 ns, because the builder keeps back some of it for routing.
clock_tree_synthesis -root_buf $::cts_buffer -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::cts_cluster_size -distance_between_buffers $::cts_buffer_distance \
    -max_skew 0.08
global_connect

# Port budgets follow the tree
# The constraints pick the register nearest the mean clock arrival as the reference of the port delays, so they are
# read again once the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair against both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $::setup_margin
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
improve_placement
global_connect
check_placement
