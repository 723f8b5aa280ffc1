# Rasbora-LOC functional mode

# Core clock
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.19 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan held off
if {![info exists ::env(SDC_SCAN_FREE)]} {
    # Functional mode never shifts. The layout flow sets SDC_SCAN_FREE to keep scan_en live, so that the shift paths
    # get hold repair there.
    set_case_analysis 0 [get_ports scan_en]
}
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]

# Neighbours on the master chip
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Receivers, reference and chirp strobe
set west_inputs [get_ports {rx_* ref_* chirp_*}]
set_input_delay {*}$core -max 2.5 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs

# Corrected samples
set_output_delay {*}$core -max 2.8 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# Pass-through bus
set_input_delay {*}$core -max 3.1 [get_ports bus_in_*]
set_input_delay {*}$core -min 0.0 [get_ports bus_in_*]
set_output_delay {*}$core -max 3.1 [get_ports bus_out_*]
set_output_delay {*}$core -min 0.0 [get_ports bus_out_*]

# Register ring
set_input_delay {*}$ring -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan chains
# The chain ends are real flip-flop paths in this mode too, so they keep a loose budget. So does scan_en where the
# layout flow leaves it live.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 1.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 1.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 1.0 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 1.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[16]}]
if {[info exists ::env(SDC_SCAN_FREE)]} {
    set_input_delay {*}$core -max 1.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
    # Layout flow only. scan_en changes only in shift mode, with clk at 40 ns, where the shift mode's constraints
    # time it at every corner; in functional mode it is held at 0. At 6.25 ns its half-period paths into the
    # falling-edge SRAM launch registers are no real path, and repairing them took thousands of cell changes at
    # global route. Hold stays timed here, which is why scan_en is live in the flow at all.
    set_false_path -setup -from [get_ports scan_en]
}

# Asynchronous resets
# Each reset only reaches its reset_sync, whose two flip-flops absorb a release in any phase. The bound keeps the
# wire from the pin short, and hold has no meaning against an asynchronous edge.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Same for the ring reset, bounded by one ring_clk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]


# Crossings between clk and ring_clk
# Every crossing is a request through a two-flop sync_cell or a word in a holding register that stays still while
# the request travels. One core period bounds each path so the word has settled before the synchronized request
# samples it, and hold does not apply between the unrelated clocks.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no fixed phase to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
