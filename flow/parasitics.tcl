# Extracted timing of the routed block at the sign-off corners
# The router's own extraction reads 0.1 to 0.3 fF more than sign-off's on every short net, so the routed block is
# timed on OpenROAD's extractor, the one that sign-off runs, on a DEF of the database at hand. Slow takes the rules'
# capacitance times 1.12 and fast times 0.88, both extracted side by side. Constraints come after the parasitics,
# because port delays count from the mean clock arrival.

foreach name {EXTRACTOR MAX_RC_RULES MIN_RC_RULES} {
    if {![info exists ::env($name)]} {
        error "parasitics: $name is not set"
    }
}
foreach rules [list $::env(MAX_RC_RULES) $::env(MIN_RC_RULES)] {
    if {![file isfile $rules]} {
        error "parasitics: missing extraction rules $rules"
    }
}

proc extract_corners {label} {
    set reports $::env(REPORT_DIR)
    set def $reports/$label.def
    write_def $def
    set threads [expr {max(1, $::threads / 2)}]
    set jobs ""
    foreach {corner rules} [list slow $::env(MAX_RC_RULES) fast $::env(MIN_RC_RULES)] {
        append jobs [format {DEF=%s LEFS='%s' RULES=%s SPEF=%s %s -no_splash -no_init -threads %d -exit %s > %s 2>&1 & %s=$!; } \
            $def [list $::tech_lef $::cell_lef $::sram_lef] [file normalize $rules] $reports/${label}_$corner.spef \
            $::env(EXTRACTOR) $threads [file normalize scripts/extract_spef.tcl] $reports/${label}_$corner.log $corner]
    }
    if {[catch {exec sh -c "$jobs wait \$slow && wait \$fast"} message]} {
        error "parasitics: extraction of $label failed, see $reports/${label}_slow.log and _fast.log: $message"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $reports/${label}_$corner.spef
        file delete $reports/${label}_$corner.spef
    }
    file delete $def
    read_sdc $::env(SDC_FILE)
}

proc timing_line {label} {
    set line "$label:"
    foreach {check path_delay corner} {setup max slow hold min fast} {
        append line [format " %s WNS %.3f ns, TNS %.2f ns (%s);" $check \
            [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]] $corner]
    }
    puts "$::env(STAGE): $line"
    return $line
}
