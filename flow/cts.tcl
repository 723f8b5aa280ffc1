# Clock tree, timing repair and legal places

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_dont_use $::dont_use

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, which placement leaves out.
buffer_ports -inputs -outputs
detailed_placement

# Trees for clk and ring_clk
# The kit's fanout limit of 8 binds clock nets too, so no leaf cluster takes more than 8 sinks. The tree builder's
# call comes from a hook, because its skew bound and the choice to ignore the data paths are options of the layout
# tool's own.
if {![info exists ::env(CLOCK_TREE_HOOK)] || ![file isfile $::env(CLOCK_TREE_HOOK)]} {
    error "cts: no clock tree hook given (CLOCK_TREE_HOOK)"
}
source $::env(CLOCK_TREE_HOOK)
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
