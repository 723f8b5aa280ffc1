# Clock tree and utilization of the routed layout, held to their targets at the slow corner
# Run in sta with CORNER, LIBERTY (list), NETLIST, SPEF, SDC, DESIGN, DEF, LEF (list) and REPORT_DIR in the environment.

set ::report {}
set ::failures {}

proc say {text} {
    puts "check_clock_tree: $::env(CORNER): $text"
    lappend ::report $text
}

proc finish {} {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
    if {[llength $::failures]} {
        set result "FAIL $corner: [join $::failures {; }]"
    } else {
        set result PASS
    }
    if {[info exists ::env(REPORT_DIR)] && ![catch {file mkdir $::env(REPORT_DIR)}]} {
        set channel [open [file join $::env(REPORT_DIR) clock_tree_$corner.rpt] w]
        puts $channel "Clock tree and utilization at the $corner corner\n"
        foreach line $::report {
            puts $channel $line
        }
        puts $channel "\n$result"
        close $channel
    }
    puts "check_clock_tree: $result"
    exit [expr {[llength $::failures] > 0}]
}

proc fail {message} {
    lappend ::failures $message
    finish
}

# Bars hold at the slow corner only
proc hold_to {label value unit limit {low ""}} {
    if {$::env(CORNER) ne "slow"} return
    if {$value > $limit} {
        lappend ::failures [format "%s %.3f %s over %.3f %s" $label $value $unit $limit $unit]
    } elseif {$low ne "" && $value < $low} {
        lappend ::failures [format "%s %.3f %s under %.3f %s" $label $value $unit $low $unit]
    }
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

foreach name {CORNER LIBERTY NETLIST SPEF SDC DESIGN DEF LEF REPORT_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list {*}$::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(DEF) {*}$::env(LEF)] {
    if {![file isfile $file]} { fail "missing $file" }
}
set corner $::env(CORNER)
if {$corner ni {slow typ fast}} { fail "CORNER is $corner, not slow, typ or fast" }

# Design and parasitics
foreach file $::env(LIBERTY) {
    if {[catch {read_liberty $file} message]} { fail "read_liberty $file: $message" }
}
if {[catch {read_verilog $::env(NETLIST)} message]} { fail "read_verilog: $message" }
if {[catch {link_design $::env(DESIGN)} message]} { fail "link_design $::env(DESIGN): $message" }
if {[catch {read_spef $::env(SPEF)} message]} { fail "read_spef: $message" }

# Constraints
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc: $message" }
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
    if {![llength [get_clocks -quiet $clock]]} { fail "the SDC defines no clock $clock" }
}

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach name [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $name] 1
}

# Tree from each clock port
# Buffers and inverters carry the branch on. A cell that passes the clock through is a gate and starts a new
# branch, and every other load is a sink.
set ::kinds {}

proc cell_kind {instance} {
    set name [get_property $instance ref_name]
    if {![dict exists $::kinds $name]} {
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
            dict set ::kinds $name other
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            dict set ::kinds $name repeater
        } else {
            dict set ::kinds $name other
        }
    }
    return [dict get $::kinds $name]
}

set branch_of {}
set gates {}
foreach port {clk ring_clk} {
    set queue [list [list $port [get_nets -quiet $port] ungated]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver net branch
        if {[dict exists $seen $driver]} continue
        dict set seen $driver 1
        if {![llength $net]} {
            if {$driver eq $port} { fail "the port $port drives no net" }
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] && [dict exists $unannotated $driver]} {
            fail "the clock net [get_full_name $net] has no parasitics in $::env(SPEF)"
        }
        foreach load $loads {
            set instance [$load instance]
            set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
            if {[cell_kind $instance] eq "repeater"} {
                foreach output $outputs {
                    lappend queue [list [get_full_name $output] [get_nets -quiet -of_objects $output] $branch]
                }
                continue
            }
            set clocked {}
            foreach output $outputs {
                if {[sta::is_clock $output]} { lappend clocked $output }
            }
            if {[llength $clocked]} {
                set gate [get_full_name $instance]
                dict set gates $gate $port
                foreach output $clocked {
                    lappend queue [list [get_full_name $output] [get_nets -quiet -of_objects $output] $gate]
                }
            } else {
                dict set branch_of [get_full_name $load] $branch
            }
        }
    }
}

# Clock arrivals
# Each sink's active edge counts from the clock edge that launched it, so registers on the inverted clock are
# measured from the falling edge. The late arrivals are taken, with the SDC's derating.
sta::find_timing -full_update

source [file join [file dirname [info script]] clock_latency.tcl]

set sinks {clk {} ring_clk {}}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $gates [get_full_name [$pin instance]]]} continue
    set found [latencies $pin]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    dict for {clock time} $found {
        dict set sinks $clock $name $time
    }
}
if {[llength $unclocked]} {
    say "[llength $unclocked] register clock pins see no clock, such as [lindex $unclocked 0]"
}

say "late clock arrivals in ns from [file tail $::env(SPEF)]"
say [format "%-9s %6s %9s %7s  %s" clock sinks insertion skew "latest and earliest sink"]
foreach {clock limit} {clk 3.75 ring_clk ""} {
    set times [dict get $sinks $clock]
    if {![dict size $times]} { fail "$clock reaches no register" }
    set order [lsort -real -stride 2 -index 1 $times]
    set insertion [lindex $order end]
    set skew [expr {$insertion - [lindex $order 1]}]
    say [format "%-9s %6d %9.3f %7.3f  %s %s" $clock [dict size $times] $insertion $skew \
        [lindex $order end-1] [lindex $order 0]]
    if {$limit ne ""} { hold_to "$clock insertion" $insertion ns $limit }
    hold_to "$clock skew" $skew ns 0.15
}

# Gate branches
set members {}
set untraced {}
dict for {name time} [dict get $sinks clk] {
    if {![dict exists $branch_of $name]} {
        lappend untraced $name
        continue
    }
    dict lappend members [dict get $branch_of $name] $time
}
if {[llength $untraced]} {
    fail "[llength $untraced] clk sinks are not reached from the port through repeaters and gates, such as\
        [lindex $untraced 0]"
}
say [format "%-40s %6s %7s %7s %7s" "clk branch" sinks min mean max]
set means {}
foreach branch [lsort [dict keys $members]] {
    lassign [spread [dict get $members $branch]] low mean high
    say [format "%-40s %6d %7.3f %7.3f %7.3f" $branch [llength [dict get $members $branch]] \
        $low $mean $high]
    lappend means $mean
}
dict for {gate port} $gates {
    if {$port eq "clk" && ![dict exists $members $gate]} { say "gate $gate clocks no sink" }
}
lassign [spread $means] low mean high
set branch_skew [expr {$high - $low}]
say [format "means of %d clk branches span %.3f ns" [llength $means] $branch_skew]
hold_to "clk branch mean skew" $branch_skew ns 0.075

# Port registers
proc port_registers {patterns direction} {
    set ports [get_ports -quiet $patterns]
    if {$direction eq "in"} {
        set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    set instances {}
    foreach pin $ends {
        if {[catch {$pin instance} instance] || $instance eq "NULL" || [get_full_name $instance] eq ""} continue
        dict set instances [get_full_name $instance] 1
    }
    return [dict keys $instances]
}

set instance_sink {}
dict for {name time} [dict get $sinks clk] {
    dict set instance_sink [string range $name 0 [string last / $name]-1] $time
}
say [format "%-24s %9s %7s %7s %7s %7s" "port registers" registers min mean max skew]
foreach {label patterns direction} {
    "rx, ref, chirp inputs" {rx_* ref_* chirp_*} in
    "out outputs" {out_*} out
    "bus inputs" {bus_in_*} in
    "bus outputs" {bus_out_*} out
} {
    set times {}
    foreach instance [port_registers $patterns $direction] {
        if {[dict exists $instance_sink $instance]} {
            lappend times [dict get $instance_sink $instance]
        }
    }
    if {![llength $times]} { fail "no clk register found on the $label" }
    lassign [spread $times] low mean high
    say [format "%-24s %9d %7.3f %7.3f %7.3f %7.3f" $label [llength $times] $low $mean $high \
        [expr {$high - $low}]]
    hold_to "$label skew" [expr {$high - $low}] ns 0.10
}

# Utilization
# Cells of the classes below are left out of the cell area: fill and decap cells (CORE SPACER), antenna diodes,
# well taps and end caps.
set physical {{CORE SPACER} {CORE ANTENNACELL} {CORE WELLTAP} ENDCAP*}
set masters {}
set sites {}
foreach file $::env(LEF) {
    set channel [open $file]
    set macro ""
    set site ""
    set inside_pin 0
    set inside_properties 0
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        if {$inside_properties} {
            set inside_properties [expr {$words ne "END PROPERTYDEFINITIONS"}]
            continue
        }
        switch -- [lindex $words 0] {
            PROPERTYDEFINITIONS {
                set inside_properties 1
            }
            MACRO {
                set macro [lindex $words 1]
                set inside_pin 0
                dict set masters $macro {class {} width 0 height 0}
            }
            SITE {
                if {$macro eq ""} { set site [lindex $words 1] }
            }
            PIN - OBS {
                set inside_pin 1
            }
            CLASS {
                if {$macro ne "" && !$inside_pin} { dict set masters $macro class [lrange $words 1 end] }
            }
            SIZE {
                lassign $words - width - height
                if {$macro ne "" && !$inside_pin} {
                    dict set masters $macro width $width
                    dict set masters $macro height $height
                } elseif {$site ne ""} {
                    dict set sites $site [list $width $height]
                }
            }
            END {
                if {[lindex $words 1] eq $macro} { set macro "" }
                if {[lindex $words 1] eq $site} { set site "" }
            }
        }
    }
    close $channel
}

set channel [open $::env(DEF)]
set units 0
set core {}
set components {}
set statement ""
set inside 0
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {!$inside} {
        switch -- [lindex $words 0] {
            UNITS { set units [lindex $words 3] }
            ROW {
                lassign $words - - site x y - - columns - rows - step_x step_y
                if {![dict exists $sites $site]} { fail "site $site of the DEF is in no LEF" }
                lassign [dict get $sites $site] width height
                if {$columns eq ""} { lassign {1 1 0 0} columns rows step_x step_y }
                set box [list [expr {$x / double($units)}] [expr {$y / double($units)}] \
                    [expr {($x + ($columns - 1) * $step_x) / double($units) + $width}] \
                    [expr {($y + ($rows - 1) * $step_y) / double($units) + $height}]]
                if {![llength $core]} { set core $box }
                lassign $core x0 y0 x1 y1
                lassign $box bx0 by0 bx1 by1
                set core [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                    [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
            }
            COMPONENTS { set inside 1 }
        }
        continue
    }
    if {[lindex $words 0] eq "END"} break
    append statement " $line"
    if {[string index [string trimright $line] end] ne ";"} continue
    set words [regexp -all -inline {\S+} $statement]
    set statement ""
    if {[lindex $words 0] eq "-"} {
        dict set components [string map {\\ ""} [lindex $words 1]] [lindex $words 2]
    }
}
close $channel
if {$units == 0 || ![llength $core] || ![dict size $components]} {
    fail "no units, rows or components in $::env(DEF)"
}

set cell_area 0.0
set block_area 0.0
set logic {}
set left_out {}
dict for {name master} $components {
    if {![dict exists $masters $master]} { fail "$master of $name is in no LEF" }
    set class [dict get $masters $master class]
    set area [expr {[dict get $masters $master width] * [dict get $masters $master height]}]
    if {[lsearch -glob $physical $class] >= 0} {
        dict incr left_out $master
    } elseif {[lindex $class 0] eq "BLOCK"} {
        set block_area [expr {$block_area + $area}]
        dict set logic $name $master
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict set logic $name $master
    }
}

lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $block_area) / $core_area}]
say [format "utilization %.1f %% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2)" \
    $utilization $cell_area $block_area $core_area]
say "left out of the cell area: [join [lmap {master number} $left_out { list $number $master }] {, }]"
hold_to utilization $utilization % 75.0 55.0

# DEF against the netlist
set count 0
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {![dict exists $components $name]} {
        fail "$name of the netlist is not in $::env(DEF)"
    }
    if {[dict get $components $name] ne $master} {
        fail "$name is $master in the netlist but [dict get $components $name] in $::env(DEF)"
    }
    if {[dict exists $logic $name]} { incr count }
}
if {$count != [dict size $logic]} {
    fail "$::env(DEF) holds [expr {[dict size $logic] - $count}] cells that the netlist lacks"
}

finish
