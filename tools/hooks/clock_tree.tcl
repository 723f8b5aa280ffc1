# Clock trees with laypnr's own options of clock_tree_synthesis
# -max_skew is about half the specification's 0.15 ns, because the builder keeps back some of it for routing.
# -no_timing builds the tree without regard to the data paths: with them, at 300 um between buffers, the builder made
# the SRAM launch registers late and left 0.06 ns of setup and a 0.076 ns spread of the branch means on the release
# 2.0 netlist, and without them 0.24 ns and 0.064 ns.
clock_tree_synthesis -root_buf $::cts_buffer -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::cts_cluster_size -distance_between_buffers $::cts_buffer_distance \
    -max_skew 0.08 -no_timing
