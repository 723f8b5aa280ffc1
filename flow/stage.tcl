# One layout stage: load the design, run the stage's scripts, save

source flow/config.tcl
set_thread_count $::threads

# Design
if {[info exists ::env(INPUT_NETLIST)]} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_libraries
    read_verilog $::env(INPUT_NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(INPUT_DB)
    read_libraries
}

# Stages after the clock tree time propagated clocks and count port budgets from the tree.
if {$::env(STAGE) ni {floorplan place cts}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl

# Wire values from placement on
# Estimates take the slow sign-off corner's extraction rules and the LEF's via resistance, which is what the
# extraction of the routed block reads. With the platform's wire values the tree builder saw clock wires about 40 %
# slower than routed, and its branches came apart after routing.
if {$::env(STAGE) ne "floorplan"} {
    source scripts/cut_resistance.tcl
    set_cut_resistance $::tech_lef
    source $::env(ESTIMATE_HOOK)
}

foreach script $::env(STAGE_SCRIPTS) {
    source $script
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
