# Rasbora-LOC scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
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

# Scan mode
# The reset synchronizers are bypassed, so the tester drives every reset from the pins.
set_case_analysis 1 [get_ports scan_mode]

# Neighbours on the master chip
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[16]}]

# Scan enable
# scan_en is timed here rather than held at 1, since it switches between the shift and capture cycles of this mode.
# It reaches every scan flop's scan enable and every clock gate's test enable, in both domains, so it has a delay
# against each clock. The budget is that of the core clock's west inputs. It leaves the long scan_en tree room to
# reach the falling-edge SRAM launch registers, which take it half a shift period after the edge that launched it.
set_input_delay {*}$core -max 2.5 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring -max 2.5 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
# Each of the two delays times the domain of its own clock. The pairs of one clock's delay with the other clock's
# registers are crossings to the timer. The scan_en tree takes up to 22 ns at slow, far beyond the crossings'
# 6.25 ns bound below, so these pairs are bounded by one shift period and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Functional ports
# They keep their functional budgets, so the same output registers meet both modes.
set west_inputs [get_ports {rx_* ref_* chirp_*}]
set_input_delay {*}$core -max 2.5 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 2.8 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]
set_input_delay {*}$core -max 3.1 [get_ports bus_in_*]
set_input_delay {*}$core -min 0.0 [get_ports bus_in_*]
set_output_delay {*}$core -max 3.1 [get_ports bus_out_*]
set_output_delay {*}$core -min 0.0 [get_ports bus_out_*]
set_input_delay {*}$ring -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Asynchronous resets
# With the synchronizers bypassed each reset pin reaches every flip-flop of its domain directly. Half the shift period
# bounds that tree, and hold has no meaning against an asynchronous edge.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Same for the ring reset.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks stay unrelated during shift, and no chain crosses between them. The handshake paths keep the bound of
# functional mode.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no fixed phase to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
