# Smaller buffers at the roots of the earliest clock-gate branches, until the branch means span no more than GOAL
# Run in sta with LIBERTY (list), NETLIST, SPEF, SDC, DESIGN, GOAL (ns) and OUT in the environment. OUT gets one line
# per resize (instance, old cell, new cell) and a last line with the span before and after.
# Each step tries every buffer in the top two levels of the six earliest branches, and the gate's own driver where
# it drives that gate alone, one and two sizes down, and keeps the try that narrows the span most. A try must not
# make any clk sink later than the latest one before, so the skew cannot grow.

proc fail {message} {
    puts "clock_balance: FAIL $message"
    exit 1
}

foreach name {LIBERTY NETLIST SPEF SDC DESIGN GOAL OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list {*}$::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file]} { fail "missing $file" }
}
foreach file $::env(LIBERTY) {
    read_liberty $file
}
if {[catch {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} message]} {
    fail $message
}

source [file join [file dirname [info script]] clock_latency.tcl]

# Sinks of each clock gate, through its buffers
proc sinks {pin} {
    set found {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend found {*}[sinks [get_pins [get_full_name $cell]/X]]
        } else {
            lappend found $load
        }
    }
    return $found
}

set branches [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
        set gate [get_full_name $cell]
        set pins [sinks [get_pins $gate/GCLK]]
        if {[llength $pins]} {
            dict set branches $gate $pins
        }
    }
}
if {[dict size $branches] < 2} { fail "[dict size $branches] clock-gate branches found" }

# Branch means, latest sink
proc measure {} {
    sta::find_timing
    set means {}
    set latest -1e30
    dict for {gate pins} $::branches {
        set sum 0.0
        foreach pin $pins {
            set found [latencies $pin]
            if {![dict exists $found clk]} {
                fail "no clk arrival at [get_full_name $pin]"
            }
            set arrival [dict get $found clk]
            set sum [expr {$sum + $arrival}]
            set latest [expr {max($latest, $arrival)}]
        }
        lappend means [list $gate [expr {$sum / [llength $pins]}]]
    }
    set means [lsort -real -index 1 $means]
    return [list [expr {[lindex $means end 1] - [lindex $means 0 1]}] $latest $means]
}

proc roots {pin depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend found [get_full_name $cell]
            lappend found {*}[roots [get_pins [get_full_name $cell]/X] [expr {$depth - 1}]]
        }
    }
    return $found
}

sta::find_timing -full_update
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lassign [measure] first_span first_latest means
puts [format "clock_balance: branch means span %.4f ns, latest sink %.4f ns, goal %.3f ns" $first_span $first_latest \
    $::env(GOAL)]
set span $first_span
set resizes {}
for {set step 1} {$step <= 8 && $span > $::env(GOAL)} {incr step} {
    lassign [measure] span latest means
    set candidates {}
    foreach entry [lrange $means 0 5] {
        set gate [lindex $entry 0]
        lappend candidates {*}[roots [get_pins $gate/GCLK] 2]
        set net [get_nets -of_objects [get_pins $gate/CLK]]
        if {[llength [get_pins -of_objects $net -filter "direction==input"]] == 1} {
            set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
            if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
                lappend candidates [get_full_name $driver]
            }
        }
    }
    set best {}
    foreach name [lsort -unique $candidates] {
        set cell [get_cells $name]
        set old [get_property $cell ref_name]
        set index [lsearch $sizes $old]
        foreach smaller [lrange $sizes [expr {max(0, $index - 2)}] [expr {$index - 1}]] {
            replace_cell $cell $smaller
            lassign [measure] tried tried_latest
            replace_cell $cell $old
            if {$tried_latest <= $first_latest + 1e-12 && ($best eq "" || $tried < [lindex $best 0])} {
                set best [list $tried $name $old $smaller]
            }
        }
    }
    if {$best eq "" || [lindex $best 0] > $span - 0.0005} {
        break
    }
    lassign $best span name old smaller
    replace_cell [get_cells $name] $smaller
    lappend resizes [list $name $old $smaller]
    puts [format "clock_balance: step %d: %s %s -> %s, span %.4f ns" $step $name $old $smaller $span]
}

lassign [measure] span latest means
set channel [open $::env(OUT) w]
foreach resize $resizes {
    puts $channel [join $resize " "]
}
puts $channel [format "# span %.4f -> %.4f ns, latest sink %.4f -> %.4f ns" $first_span $span $first_latest $latest]
close $channel
puts [format "clock_balance: %d resizes, branch means span %.4f -> %.4f ns, latest sink %.4f -> %.4f ns" \
    [llength $resizes] $first_span $span $first_latest $latest]
puts "clock_balance: earliest [lmap entry [lrange $means 0 2] {format {%s %.4f} {*}$entry}],\
    latest [lmap entry [lrange $means end-2 end] {format {%s %.4f} {*}$entry}]"
