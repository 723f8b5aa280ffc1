# Power in scan shift from vectorless activity, instance table in the sign-off power check's format

# Layout and libraries
foreach file $::env(LEF) { read_lef $file }
read_def $::env(DEF)
foreach file $::env(LIBERTY) { read_liberty $file }
read_spef $::env(SPEF)
report_parasitic_annotation

# Shift mode
# The clock tree flag is left unset, so that the port budgets take the plain clock and the SDC does not time every
# register for its mean arrival, which power does not need. The clocks are propagated here instead.
source $::env(SDC)
set_propagated_clock [all_clocks]
# The shift constraints time scan_en, so the shift cycles themselves are held here.
set_case_analysis 1 [get_ports scan_en]

# Activity
# Every register and SRAM output toggles in half the shift cycles (TOGGLES sets another share), the scan inputs too,
# and the functional inputs are held. Scan enable opens every clock gate, so the whole tree runs at the shift clock.
set scan_inputs [get_ports scan_in*]
set held_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_name $port]]} { lappend held_inputs $port }
}
set_power_activity -input_ports $held_inputs -activity 0.0 -duty 0.5
set toggles [expr {[info exists ::env(TOGGLES)] ? $::env(TOGGLES) : 0.5}]
set_power_activity -input_ports $scan_inputs -activity $toggles -duty 0.5
set register_outputs [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
set_power_activity -pins $register_outputs -activity $toggles -duty 0.5
# The timer's own propagation passes a gate whose enable is tied high at about half the clock's rate, which would
# halve the power of the trees behind the free-running gates, so each gate output gets the clock's two edges.
set gate_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ *lgcp*" *] -filter "direction == output"]
set_power_activity -pins $gate_outputs -activity 2.0 -duty 0.5
puts "shift_power: [llength $register_outputs] register outputs at $toggles, [llength $gate_outputs] gate outputs at the\
    clock, [llength $held_inputs] inputs held"

report_power

# Instance table
set table [open $::env(OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]
}
close $table
puts "shift_power: done"
