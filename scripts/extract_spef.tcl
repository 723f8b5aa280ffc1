# Parasitics of a routed DEF with OpenROAD's extractor, the one that sign-off runs
# Run in openroad with DEF, LEFS (technology LEF first), RULES and SPEF in the environment.

foreach name {DEF LEFS RULES SPEF} {
    if {![info exists ::env($name)]} {
        puts "extract_spef: FAIL $name is not set"
        exit 1
    }
}
if {[catch {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    source [file join [file dirname [info script]] cut_resistance.tcl]
    set_cut_resistance [lindex $::env(LEFS) 0]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $::env(SPEF)
} message]} {
    puts "extract_spef: FAIL $message"
    exit 1
}
if {![file size $::env(SPEF)]} {
    puts "extract_spef: FAIL empty $::env(SPEF)"
    exit 1
}
puts "extract_spef: PASS $::env(SPEF)"
