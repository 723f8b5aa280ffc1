# Reports after placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORT_DIR)

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Congestion estimate, in the log
check_routability

# Utilisation, whole core and each floorplan area
proc box_area {x0 y0 x1 y1} {
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [box_area [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [box_area {*}$bounds]}]
    } else {
        set cell_area [expr {$cell_area + [box_area {*}$bounds]}]
        lappend cells $bounds
    }
}
set core [$block getCoreArea]
set core_area [box_area [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup WNS %.3f ns, TNS %.1f ns at the slow corner" $setup_wns $setup_tns]
puts $summary [format "cells %d, cell area %.0f um2, SRAM area %.0f um2" [llength $cells] $cell_area $macro_area]
puts $summary [format "utilisation %.1f %% of the core, %.1f %% of the rows" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $cell_area / [tcl::mathop::+ 0.0 {*}[lmap row $rows {box_area {*}$row}]]}]]
puts $summary ""
puts $summary [format "%-10s %12s %12s %8s" area "rows um2" "cells um2" "use %"]
set property [odb::dbStringProperty_find $block floorplan_areas]
if {$property ne "NULL"} {
    foreach {name box} [$property getValue] {
        set free 0.0
        foreach row $rows {
            set free [expr {$free + [overlap $row $box]}]
        }
        set used 0.0
        foreach cell $cells {
            set used [expr {$used + [overlap $cell $box]}]
        }
        puts $summary [format "%-10s %12.0f %12.0f %8.1f" $name $free $used \
            [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
    }
}
close $summary
puts [read [open $reports/place_summary.rpt]]
