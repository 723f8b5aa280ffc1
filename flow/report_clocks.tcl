# Reports after the clock tree

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency > $reports/clock_latency.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_skew -hold >> $reports/clock_skew.rpt

# Clock arrivals
# Each register is traced back through the tree's buffers and inverters to its clock gate or port, so that the
# spread within and between the gated branches can be read off. Registers on the inverted clock count from the
# falling edge.
set half_period [expr {500.0 * [get_property [get_clocks clk] period]}]

proc clock_root {pin} {
    set net [$pin getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *_buf_* $master]} {
            return [list [$inst getName] $inverted]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inverted]
}

proc arrival {pin_name} {
    return [expr {1000.0 * [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set branches [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *gcp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_root $clock] root inverted
    set time [arrival [$inst getName]/CLK]
    if {$inverted && $root ne "ring_clk"} {
        set time [expr {$time - $half_period}]
    }
    dict lappend branches $root $time
}

set report [open $reports/clock_arrival.rpt w]
puts $report "Clock arrival at register clock pins, rising edge, ps (latest corner, late derate)"
puts $report ""
puts $report [format "%-40s %7s %9s %9s %9s" branch sinks min mean max]
set means {}
dict for {root values} $branches {
    lassign [spread $values] count low mean high
    puts $report [format "%-40s %7d %9.1f %9.1f %9.1f" $root $count $low $mean $high]
    if {[string match *u_gate* $root]} {
        lappend means $mean
    }
}
lassign [spread $means] count low mean high
puts $report [format "\nmeans of the %d gated branches span %.1f ps" $count [expr {$high - $low}]]

# Registers on port paths
proc port_registers {ports direction} {
    set clock_pins {}
    foreach port $ports {
        if {$direction eq "in"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            if {[catch {get_cells -of_objects $pin} cells] || [llength $cells] == 0} {
                continue
            }
            foreach other [get_pins -of_objects $cells] {
                if {[get_property $other is_register_clock]} {
                    lappend clock_pins $other
                }
            }
        }
    }
    return [lsort -unique $clock_pins]
}

puts $report ""
puts $report [format "%-28s %7s %9s %9s %9s" "port registers" count min mean max]
foreach {label ports direction} {
    "rx, ref, chirp inputs" {rx_* ref_* chirp_*} in
    "out outputs" {out_*} out
    "bus inputs" {bus_in_*} in
    "bus outputs" {bus_out_*} out
    "ring inputs" {ring_in_*} in
    "ring outputs" {ring_out_*} out
} {
    set pins [port_registers [get_ports $ports] $direction]
    lassign [spread [lmap pin $pins {expr {1000.0 * [get_property $pin arrival_max_rise]}}]] count low mean high
    puts $report [format "%-28s %7d %9.1f %9.1f %9.1f" $label $count $low $mean $high]
}

# SRAM clock against its launch and capture registers
# The launch registers run on the inverted clock, so their arrival is given less half a period.
proc neighbour {iterm output} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] == $output && [[$other getInst] findITerm CLK] ne "NULL"} {
                return [[$other getInst] getName]/CLK
            }
        }
    }
    return ""
}

puts $report ""
puts $report [format "%-52s %8s %8s %8s %8s %8s" SRAM clock launch capture "setup" "hold"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set launch [neighbour [$inst findITerm "A_ADDR\[0\]"] 1]
    set capture [neighbour [$inst findITerm "A_DOUT\[0\]"] 0]
    set setup {}
    set hold {}
    foreach pin [list "$name/A_ADDR\[0\]" "$name/A_DIN\[0\]" "$name/A_DOUT\[0\]"] {
        lappend setup [get_property [sta::find_pin $pin] slack_max]
        lappend hold [get_property [sta::find_pin $pin] slack_min]
    }
    puts $report [format "%-52s %8.1f %8s %8s %8.3f %8.3f" $name [arrival $name/A_CLK] \
        [expr {$launch eq "" ? "-" : [format %.1f [expr {[arrival $launch] - $half_period}]]}] \
        [expr {$capture eq "" ? "-" : [format %.1f [arrival $capture]]}] \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
close $report
puts [read [open $reports/clock_arrival.rpt]]

set summary [open $reports/cts_summary.rpt w]
puts $summary [format "setup WNS %.3f ns, TNS %.2f ns at the slow corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.3f ns, TNS %.2f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [read [open $reports/cts_summary.rpt]]
