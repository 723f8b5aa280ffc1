# Slew at every pin of the clock network, against the SDC's clock-path transition limit
# Run in sta with CORNER, MODE, LIBERTY (list), NETLIST, SPEF, SDC and DESIGN in the environment.

proc fail {message} {
    puts "check_clock_slew: FAIL $::env(CORNER) $::env(MODE): $message"
    exit 1
}

foreach name {CORNER MODE LIBERTY NETLIST SPEF SDC DESIGN} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list {*}$::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file]} { fail "missing $file" }
}

# Design and parasitics
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {[catch {read_spef $::env(SPEF)} message]} { fail "read_spef: $message" }

# Constraints
# Every set_max_transition -clock_path is recorded on its way into the timer, so that variables and queries in the
# SDC resolve as they do for timing.
set ::limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set value ""
    set objects {}
    set clock_path 0
    foreach word $args {
        switch -- $word {
            -clock_path { set clock_path 1 }
            -data_path - -rise - -fall {}
            default { if {$value eq ""} { set value $word } else { lappend objects {*}$word } }
        }
    }
    if {$clock_path} {
        foreach clock $objects { lappend ::limits [get_name $clock] $value }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc: $message" }
set_propagated_clock [all_clocks]

# Clock nets without parasitics
# Ports are left out, and so are the open outputs of the tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
foreach name [split [sta::redirect_string_end] "\n"] {
    set name [string trim $name]
    if {[string match "Found*" $name] || [string first / $name] < 0} continue
    set pin [get_pins $name]
    if {[sta::is_clock $pin] && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        fail "the clock net at $name has no parasitics in $::env(SPEF)"
    }
}

# Clock network pins
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    foreach {clock limit} $::limits {
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }] && $slew > $limit} {
            incr over
            if {$over <= 20} {
                puts [format "check_clock_slew: %s %.3f ns over %.3f ns (%s)" [get_full_name $pin] $slew $limit $clock]
            }
            break
        }
    }
}
if {$count == 0} { fail "no clock network pins found" }

set summary [format "%s %s: %d clock pins, worst slew %.3f ns at %s" \
    $::env(CORNER) $::env(MODE) $count $worst $worst_pin]
if {![llength $::limits]} {
    puts "check_clock_slew: $summary; the SDC sets no clock-path limit"
} elseif {$over} {
    fail "$summary; $over pins over the limit ($::limits)"
} else {
    puts "check_clock_slew: $summary; limit $::limits met"
}
puts "check_clock_slew: PASS $::env(CORNER) $::env(MODE)"
exit 0
