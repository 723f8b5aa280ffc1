# Tails of the clk tree trimmed on the extracted wires
# The tree builder balances on estimated wires, and routing spreads the sinks further: a few leaf clusters end up
# 20 to 30 ps outside the rest and set the skew. While the arrivals of the gated sinks span more than clock_trim_goal
# at slow, the leaf or parent buffer of the earliest sink is made one size smaller or that of the latest one size
# larger, one cell a step, where that pulls the sinks outside a window around the median in. A leaf drives at most
# eight sinks, so a step moves only its own clusters.
# Sourced in the repair stage with both corners' parasitics loaded; returns the number of resized buffers.

source scripts/clock_latency.tcl

proc gated_sinks {} {
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne $::clock_gate_cell} {
            lappend sinks $pin
        }
    }
    lappend sinks {*}[get_pins -quiet -hierarchical */GATE_N]
    return $sinks
}

proc sink_arrivals {sinks} {
    sta::find_timing
    set arrivals {}
    foreach pin $sinks {
        set found [latencies $pin]
        if {[dict exists $found clk]} {
            lappend arrivals [list $pin [dict get $found clk]]
        }
    }
    return [lsort -real -index 1 $arrivals]
}

proc leaf_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name]]} {
        return [get_full_name $cell]
    }
    return ""
}

# One size up or down within the cell's own kind, or nothing at the end of the range
proc next_size {cell direction} {
    regexp {^sg13g2_(buf|inv)_(\d+)$} $cell -> kind drive
    set drives {2 4 8 16}
    set index [expr {[lsearch $drives $drive] + $direction}]
    if {[lsearch $drives $drive] < 0 || $index < 0 || $index >= [llength $drives]} {
        return ""
    }
    return sg13g2_${kind}_[lindex $drives $index]
}

proc span_of {arrivals} {
    return [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
}

# Distance of the sinks outside a window of width clock_trim_goal around the median arrival, summed
proc excess {arrivals low high} {
    set sum 0.0
    foreach entry $arrivals {
        set time [lindex $entry 1]
        if {$time > $high} {
            set sum [expr {$sum + $time - $high}]
        } elseif {$time < $low} {
            set sum [expr {$sum + $low - $time}]
        }
    }
    return $sum
}

proc parent_driver {cell} {
    set input [get_pins -quiet $cell/A]
    if {![llength $input]} {
        return ""
    }
    return [leaf_driver $input]
}

set trim_sinks [gated_sinks]
set arrivals [sink_arrivals $trim_sinks]
set span [span_of $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 1]
set low [expr {$median - $::clock_trim_goal / 2.0}]
set high [expr {$median + $::clock_trim_goal / 2.0}]
set outside [excess $arrivals $low $high]
puts [format "trim: %d clk sinks span %.1f ps at slow, %.1f ps outside %.1f to %.1f ps" [llength $arrivals] \
    [expr {1000.0 * $span}] [expr {1000.0 * $outside}] [expr {1000.0 * $low}] [expr {1000.0 * $high}]]

# One resize a step: the leaf or the parent of the sink furthest outside the window, one size towards the window,
# kept where it lowers the sum of the distances outside and does not widen the span.
set trimmed 0
set tried [dict create]
for {set step 0} {$step < 40 && $outside > 0.0} {incr step} {
    set candidates {}
    foreach entry [list [lindex $arrivals 0] [lindex $arrivals end]] {
        lassign $entry pin time
        set direction [expr {$time < $median ? -1 : 1}]
        set leaf [leaf_driver $pin]
        if {$leaf eq ""} {
            continue
        }
        foreach cell [list $leaf [parent_driver $leaf]] {
            if {$cell ne "" && ![dict exists $tried $cell]} {
                lappend candidates [list $cell $direction]
            }
        }
    }
    set best ""
    foreach candidate $candidates {
        lassign $candidate cell direction
        dict set tried $cell 1
        set old [get_property [get_cells $cell] ref_name]
        set new [next_size $old $direction]
        if {$new eq ""} {
            continue
        }
        replace_cell $cell $new
        set trial [sink_arrivals $trim_sinks]
        set trial_outside [excess $trial $low $high]
        if {$trial_outside < $outside - 0.0002 && [span_of $trial] <= $span + 0.0002
                && ($best eq "" || $trial_outside < [lindex $best 0])} {
            set best [list $trial_outside $cell $old $new $trial]
        }
        replace_cell $cell $old
    }
    if {$best eq ""} {
        break
    }
    lassign $best outside cell old new arrivals
    replace_cell $cell $new
    set span [span_of $arrivals]
    incr trimmed
    puts [format "trim: %s %s -> %s, span %.1f ps, %.1f ps outside" $cell $old $new [expr {1000.0 * $span}] \
        [expr {1000.0 * $outside}]]
}
puts [format "trim: %d resizes, span %.1f ps" $trimmed [expr {1000.0 * $span}]]
