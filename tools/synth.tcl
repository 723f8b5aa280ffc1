# Synthesis of rasbora_loc with gatesyn

source flow/config.tcl

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::threads

# Libraries
read_liberty -dont_use $::synth_dont_use $::lib_files(slow)
read_lef -tech $::tech_lef
read_lef -library $::cell_lef $::sram_lef

# Design rules
# Registers keep their names and polarity from the RTL, so that the equivalence check and the sign-off netlist
# comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $::tie_high -low $::tie_low

# Units kept apart for the cell count per unit
set units {input_stage profile_stage reference_taps rls_engine gain_distribution canceller_lane output_stage
    bus_pipe ring_slave register_file config_crossing status_crossing}
set kept {}
foreach unit $units {
    if {$unit in $::env(UNIT_MODULES)} {
        lappend kept $unit
    }
}
if {[llength $kept]} {
    set_keep_hierarchy $kept
}

# RTL
set parameters {}
foreach assignment $::env(PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $design {*}$parameters {*}$::env(RTL_FILES)
link_design $design

# Clock gates
# Gates whose enable is tied high would be swept away, and every clk register sits behind one by design.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::clock_gate_cell"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Reset nets ideal
# The core reset reaches the falling-edge SRAM launch registers in half a period through a fan-out that layout
# builds as a buffer tree and sign-off times as recovery. Timed here, it misses by 2 ns and relaxes the whole clock.
set_ideal_network [get_nets {core_rst_n ring_sync_rst_n}]

# Synthesis margin
# The scan flops swapped in after the floorplan cost each path about 0.18 ns, and the estimate misses some wire, so
# synthesis aims at a tighter setup than sign-off asks for.
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -stages $::env(STAGES_DIR)

write_netlist -flat -paths $out/synth.v
write_netlist $reports/hierarchy.v
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_estimate > $reports/estimate.rpt
