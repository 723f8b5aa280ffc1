# Tails of the clk tree trimmed on the extracted wires
# The tree builder balances on estimated wires, and routing spreads the sinks further: a few leaf clusters end up
# 20 to 30 ps outside the rest and set the skew. While the arrivals of the gated sinks span more than clock_trim_goal
# at slow, the leaf or parent buffer of the earliest sink is made one size smaller or that of the latest one size
# larger, one cell a step, where that pulls the sinks outside a window around the median in. A leaf drives at most
# eight sinks, so a step moves only its own clusters.
# The means of the clk branches (the sinks behind each clock gate) are then pulled within clock_branch_goal: the
# buffers at the root of the earliest or the latest branch, or the leaf that drives its gate, are resized one size
# at a time where that narrows the span of the means without widening the span of the sinks.
# Sourced in the repair stage with both corners' parasitics loaded.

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

# Branch means
# The branches are formed as the clock tree check forms them: buffers and inverters carry a branch on, a cell that
# passes the clock on starts a branch of its own, and every other register clock pin is a sink of its branch. Sinks
# reached from the port through repeaters alone form the branch "ungated", which has no root of its own to resize.
proc clk_branches {} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set members [dict create]
    set roots [dict create]
    set queue [list [list clk [get_nets clk] ungated 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver net branch depth
        if {[dict exists $seen $driver] || ![llength $net]} continue
        dict set seen $driver 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [$load instance]
            set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
            set cell [$instance liberty_cell]
            if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                if {$branch ne "ungated" && $depth < 2} {
                    dict lappend roots $branch [get_full_name $instance]
                }
                foreach output $outputs {
                    lappend queue [list [get_full_name $output] [get_nets -quiet -of_objects $output] $branch \
                        [expr {$depth + 1}]]
                }
                continue
            }
            set clocked {}
            foreach output $outputs {
                if {[sta::is_clock $output]} {
                    lappend clocked $output
                }
            }
            if {[llength $clocked]} {
                set gate [get_full_name $instance]
                set leaf [leaf_driver $load]
                if {$leaf ne ""} {
                    dict lappend roots $gate $leaf
                }
                foreach output $clocked {
                    lappend queue [list [get_full_name $output] [get_nets -quiet -of_objects $output] $gate 0]
                }
            } elseif {[dict exists $registers [get_full_name $load]]} {
                dict lappend members $branch $load
            }
        }
    }
    return [list $members $roots]
}

# {branch mean} pairs sorted by mean, and the sinks' arrivals, at slow
proc branch_means {members} {
    sta::find_timing
    set means {}
    set all {}
    dict for {branch pins} $members {
        set sum 0.0
        set count 0
        foreach pin $pins {
            set found [latencies $pin]
            if {[dict exists $found clk]} {
                set sum [expr {$sum + [dict get $found clk]}]
                incr count
                lappend all [dict get $found clk]
            }
        }
        if {$count} {
            lappend means [list $branch [expr {$sum / $count}]]
        }
    }
    set all [lsort -real $all]
    return [list [lsort -real -index 1 $means] [expr {[lindex $all end] - [lindex $all 0]}]]
}

proc means_span {means} {
    return [expr {[lindex $means end 1] - [lindex $means 0 1]}]
}

lassign [clk_branches] branch_members branch_roots
lassign [branch_means $branch_members] means sink_span
set means_span [means_span $means]
puts [format "trim: %d clk branches, means span %.1f ps (earliest %s, latest %s), sinks span %.1f ps" \
    [llength $means] [expr {1000.0 * $means_span}] [lindex $means 0 0] [lindex $means end 0] \
    [expr {1000.0 * $sink_span}]]

# One resize a step, one size either way, of a root of the earliest or the latest branch: the try that narrows the
# span of the means most is kept, if the sinks' span does not grow.
set balanced 0
for {set step 0} {$step < 20 && $means_span > $::clock_branch_goal} {incr step} {
    set best ""
    foreach branch [list [lindex $means 0 0] [lindex $means end 0]] {
        if {![dict exists $branch_roots $branch]} continue
        foreach cell [lsort -unique [dict get $branch_roots $branch]] {
            set old [get_property [get_cells $cell] ref_name]
            foreach direction {-1 1} {
                set new [next_size $old $direction]
                if {$new eq ""} continue
                replace_cell $cell $new
                lassign [branch_means $branch_members] trial trial_sinks
                set trial_span [means_span $trial]
                if {$trial_span < $means_span - 0.0002 && $trial_sinks <= $sink_span + 0.0002
                        && ($best eq "" || $trial_span < [lindex $best 0])} {
                    set best [list $trial_span $cell $old $new $trial $trial_sinks]
                }
                replace_cell $cell $old
            }
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best means_span cell old new means sink_span
    replace_cell $cell $new
    incr trimmed
    incr balanced
    puts [format "trim: %s %s -> %s, means span %.1f ps (earliest %s, latest %s), sinks span %.1f ps" $cell $old \
        $new [expr {1000.0 * $means_span}] [lindex $means 0 0] [lindex $means end 0] [expr {1000.0 * $sink_span}]]
}
puts [format "trim: %d resizes for the branch means, means span %.1f ps, sinks span %.1f ps" $balanced \
    [expr {1000.0 * $means_span}] [expr {1000.0 * $sink_span}]]
