# Timing repair of the routed block on extracted wires
# Sign-off times setup on the extraction rules' capacitance times 1.12, which read up to 0.25 ns worse than the
# estimates that the earlier repairs saw, mostly on weak cells that drive long wires. The routed block is therefore
# repaired once more on an extraction with those rules, and rerouted where cells changed. The repair itself is the
# layout tool's own command, so it comes from a hook.

if {![info exists ::env(ROUTED_REPAIR_HOOK)] || ![file exists $::env(ROUTED_REPAIR_HOOK)]} {
    error "repair: no routed repair hook given (ROUTED_REPAIR_HOOK)"
}
if {![file exists $::env(MAX_RC_RULES)]} {
    error "repair: missing extraction rules $::env(MAX_RC_RULES)"
}
set_dont_use $::dont_use
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer

set ::routed_rules $::env(MAX_RC_RULES)
set ::routed_setup_margin 0.05
set ::routed_hold_margin 0.05
source $::env(ROUTED_REPAIR_HOOK)

# Fill again where repair moved cells
filler_placement $::fill_cells
global_connect
check_placement
