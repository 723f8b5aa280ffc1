# Late kit update on the frozen routed database

source flow/config.tcl
set_thread_count $::threads

# Routed timing repair goes through a hook, so that this script keeps to plain OpenROAD commands.
if {![info exists ::env(ECO_REPAIR_HOOK)] || ![file isfile $::env(ECO_REPAIR_HOOK)]} {
    error "late_kit: ECO_REPAIR_HOOK must name the routed timing repair script"
}
if {![info exists ::env(EXTRACTOR)]} {
    error "late_kit: EXTRACTOR must name OpenROAD's executable"
}

set late_kit $::env(LATE_KIT)
set reports $::env(REPORT_DIR)
set output $::env(OUTPUT)
file mkdir $reports

# Frozen database and late kit views
# The technology LEF stays in the database. The raised capacitance reaches timing through the late setRC and the
# late extraction rules, which are all that estimates and extraction read. Via resistance comes from the LEF, as in
# sign-off.
read_db $::env(INPUT_DB)
define_corners {*}$::corners
foreach corner $::corners {
    foreach file $::lib_files($corner) {
        set late_file $late_kit/[file tail $file]
        read_liberty -corner $corner [expr {[file exists $late_file] ? $late_file : $file}]
    }
}
set ::clock_tree_built 1
source $late_kit/setRC.tcl
source scripts/cut_resistance.tcl
set_cut_resistance $late_kit/[file tail $::tech_lef]
set rules_max $::env(RULES_MAX)
set rules_min $::env(RULES_MIN)
set_dont_use [concat $::dont_use $::late_kit_banned]
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
proc find_master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "late_kit: no master $name"
    }
    return $found
}

# Extracted timing at the sign-off corners
# The router's own extraction reads 0.1 to 0.3 fF more than sign-off's on every short net, which cost the
# multipliers' paths up to 95 ps of setup slack. So the ECO times and repairs on OpenROAD's extractor, the one that
# sign-off runs, on a DEF of the database at hand: slow with the late rules' capacitance raised by 12 %, fast with
# it lowered by 12 %, both extracted side by side. Constraints come after the parasitics, because port delays count
# from the mean clock arrival.
set extractor_lefs [list $late_kit/[file tail $::tech_lef] $::cell_lef $::sram_lef]
proc signoff_parasitics {label} {
    set def $::reports/$label.def
    write_def $def
    set jobs ""
    foreach {corner rules} [list slow $::rules_max fast $::rules_min] {
        append jobs [format {DEF=%s LEFS='%s' RULES=%s SPEF=%s %s -no_splash -no_init -threads 1 -exit %s > %s 2>&1 & %s=$!; } \
            $def $::extractor_lefs $rules $::reports/${label}_$corner.spef $::env(EXTRACTOR) \
            [file normalize scripts/extract_spef.tcl] $::reports/${label}_$corner.log $corner]
    }
    if {[catch {exec sh -c "$jobs wait \$slow && wait \$fast"} message]} {
        error "late_kit: extraction of $label failed: $message"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::reports/${label}_$corner.spef
        file delete $::reports/${label}_$corner.spef
    }
    file delete $def
    read_sdc $::env(SDC_FILE)
}

proc timing_line {label} {
    set line "$label:"
    foreach {check path_delay corner} {hold min fast setup max slow} {
        append line [format " %s WNS %.3f ns, TNS %.2f ns (%s);" $check \
            [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]] $corner]
    }
    puts "late_kit: $line"
    return $line
}

proc extract_and_time {label} {
    signoff_parasitics $label
    return [timing_line $label]
}
set summary [open $reports/eco_summary.rpt w]
puts $summary [extract_and_time frozen]

# Registers that set the clock skew from far away
# The tree builder gave a few outlying registers a leaf buffer of their own at the branch point, up to 480 um
# away. Where such a register is later than every other sink of its clock, it moves beside its buffer, which
# shortens its clock wire and keeps the tree's cells, places and sinks. Its data nets are routed again.
source scripts/clock_latency.tcl
proc clock_latency {pin} {
    set found [latencies $pin]
    return [expr {[dict exists $found clk] ? [dict get $found clk] : -1e30}]
}

set outlier_distance 300.0
set units [$block getDbUnitsPerMicron]
set register_clocks [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set register_clocks [get_full_name $pin] $pin
}
set candidates [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 2} {
        continue
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            set load $iterm
        }
    }
    if {$driver eq "" || $load eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]
            || ![string match CORE* [[[$load getInst] getMaster] getType]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
    lassign [[$load getInst] getLocation] sink_x sink_y
    set distance [expr {double(abs($buffer_x - $sink_x) + abs($buffer_y - $sink_y)) / $units}]
    set name [get_full_name [sta::db_to_sta_pin $load]]
    if {$distance > $outlier_distance && [dict exists $register_clocks $name]} {
        dict set candidates $name [list $driver $load $distance]
    }
}
set latest_other -1e30
set latest_name ""
dict for {name pin} $register_clocks {
    if {![dict exists $candidates $name]} {
        set latency [clock_latency $pin]
        if {$latency > $latest_other} {
            set latest_other $latency
            set latest_name $name
        }
    }
}
set moved_sinks {}
dict for {name candidate} $candidates {
    lassign $candidate driver load distance
    set latency [clock_latency [dict get $register_clocks $name]]
    set moved [expr {$latency > $latest_other}]
    if {$moved} {
        lappend moved_sinks [list [$load getInst] [$driver getInst]]
    }
    puts $summary [format "outlying clock sink: %s, %.0f um from %s, clock latency %.3f ns, %s" $name $distance \
        [[$driver getInst] getName] $latency [expr {$moved ? "moved" : "kept"}]]
}
puts $summary [format "outlying clock sinks moved: %d of %d single sinks over %.0f um from their buffer;\
    latest other clk sink %s at %.3f ns" [llength $moved_sinks] [dict size $candidates] $outlier_distance \
    $latest_name $latest_other]

# Frozen standard cells
# Fill is left out, antenna diodes count.
proc is_standard_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
}
set frozen_cells 0
set macros [dict create]
foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
        incr frozen_cells
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        dict set macros [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}

# Fill comes out first and goes back once routing is done.
remove_fillers
global_route -start_incremental

# Replacement of banned cells
# The pair of AND inputs with less setup slack stays on the AND-OR-invert, and the other pair takes the added
# stage. Each new cell starts at the old cell's place, named after it with a suffix.
proc input_slack {inst pins} {
    set worst 1e30
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            set worst [expr {min($worst, [[sta::db_to_sta_pin $iterm] slack max])}]
        }
    }
    return $worst
}

# Pair of AND inputs with more setup slack, found before any edit, since each edit costs a timing update
set spare_pair [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_a22oi_1 sg13g2_a221oi_1}} {
        set a_spare [expr {[input_slack $inst {A1 A2}] > [input_slack $inst {B1 B2}]}]
        dict set spare_pair [$inst getName] [expr {$a_spare ? {A1 A2} : {B1 B2}}]
    }
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "late_kit: [$inst getName]/$pin is not connected"
    }
    return $net
}

set new_cells {}
set new_names [dict create]
proc add_cell {old suffix master_name connections} {
    set name [$old getName]_$suffix
    set inst [odb::dbInst_create $::block [find_master $master_name] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient [$old getOrient]
    $inst setLocation {*}[$old getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    dict set ::new_names $name 1
    return $inst
}

proc add_net {old suffix} {
    return [odb::dbNet_create $::block [$old getName]_$suffix]
}

set replaced [dict create]
set touched_nets [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $::late_kit_banned} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
    switch $cell {
        sg13g2_a22oi_1 {
            # Y = !(A1 A2 + B1 B2)
            set spare [dict get $spare_pair [$inst getName]]
            set critical [expr {$spare eq {A1 A2} ? {B1 B2} : {A1 A2}}]
            set middle [add_net $inst and_x]
            add_cell $inst and sg13g2_and2_1 [list A [pin_net $inst [lindex $spare 0]] \
                B [pin_net $inst [lindex $spare 1]] X $middle]
            add_cell $inst aoi sg13g2_a21oi_1 [list A1 [pin_net $inst [lindex $critical 0]] \
                A2 [pin_net $inst [lindex $critical 1]] B1 $middle Y [pin_net $inst Y]]
        }
        sg13g2_a221oi_1 {
            # Y = !(A1 A2 + B1 B2 + C1)
            set spare [dict get $spare_pair [$inst getName]]
            set critical [expr {$spare eq {A1 A2} ? {B1 B2} : {A1 A2}}]
            set middle [add_net $inst ao_x]
            add_cell $inst ao sg13g2_a21o_1 [list A1 [pin_net $inst [lindex $spare 0]] \
                A2 [pin_net $inst [lindex $spare 1]] B1 [pin_net $inst C1] X $middle]
            add_cell $inst aoi sg13g2_a21oi_1 [list A1 [pin_net $inst [lindex $critical 0]] \
                A2 [pin_net $inst [lindex $critical 1]] B1 $middle Y [pin_net $inst Y]]
        }
        sg13g2_mux4_1 {
            # X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0)
            set low [add_net $inst low_x]
            set high [add_net $inst high_x]
            add_cell $inst low sg13g2_mux2_1 [list A0 [pin_net $inst A0] A1 [pin_net $inst A1] \
                S [pin_net $inst S0] X $low]
            add_cell $inst high sg13g2_mux2_1 [list A0 [pin_net $inst A2] A1 [pin_net $inst A3] \
                S [pin_net $inst S0] X $high]
            add_cell $inst mux sg13g2_mux2_1 [list A0 $low A1 $high S [pin_net $inst S1] X [pin_net $inst X]]
        }
        sg13g2_dlygate4sd2_1 {
            add_cell $inst delay sg13g2_dlygate4sd1_1 [list A [pin_net $inst A] X [pin_net $inst X]]
        }
        sg13g2_dlygate4sd3_1 {
            # Two of the shortest delay cells come closest to the longest one at the fast corner.
            set middle [add_net $inst delay_x]
            add_cell $inst delay sg13g2_dlygate4sd1_1 [list A [pin_net $inst A] X $middle]
            add_cell $inst delay2 sg13g2_dlygate4sd1_1 [list A $middle X [pin_net $inst X]]
        }
    }
    dict incr replaced $cell
    odb::dbInst_destroy $inst
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
}

# Outlying sinks go to their buffer's place and are legalized with the new cells.
foreach pair $moved_sinks {
    lassign $pair inst buffer
    $inst setLocation {*}[$buffer getLocation]
    dict set new_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
}

set line "replaced: [dict size $replaced] kinds, [llength $new_cells] new cells for\
    [::tcl::mathop::+ 0 {*}[dict values $replaced]] banned ones ($replaced)"
puts "late_kit: $line"
puts $summary $line

# Legalization of the new cells
# Every other cell is locked while the new ones find room, so that only they move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        lappend locked $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
foreach inst [concat $new_cells [lmap pair $moved_sinks {lindex $pair 0}]] {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement

# Routing of the touched nets
# Their old wires no longer end on the right pins, so they go before the incremental global route.
set destroyed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "late_kit: wires of $destroyed nets destroyed"

# Tracks beside the clock wires
# The router would pack the nets that it routes again onto the free tracks beside the clock wires, which adds
# 0.8 pF of coupling to the clock nets and slows the branches unequally. Blockages keep those tracks free on
# Metal3 to Metal5 until the ECO's routing is done. Metal1 and Metal2 are left open for pin access.
write_def $reports/keepout.def
exec python3 scripts/clock_keepout.py --def $reports/keepout.def --lef $late_kit/[file tail $::tech_lef] \
    --layers Metal3 Metal4 Metal5 --out $reports/clock_keepout.tcl >@ stdout
file delete $reports/keepout.def
source $reports/clock_keepout.tcl
set line "clock keepout: [llength $::clock_keepouts] blockages on the tracks beside the clock wires while routing"
puts "late_kit: $line"
puts $summary $line

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc_replaced.rpt -droute_end_iter 64 -verbose 1
puts $summary [extract_and_time replaced]

# Cells after the replacement, against which the repair is counted
set replaced_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
        dict set replaced_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# Timing repair on sign-off's parasitics
# Each round repairs hold and setup on the latest extraction. The new and resized cells then find room with every
# other cell locked, and each net whose pins changed, or that reaches a cell that changed, is routed again. Hold
# repair has only the shortest delay cell and buffers left. Rounds go on while a slack is negative, three at most.
proc connections {} {
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $found
}

proc masters {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {[is_standard_cell $inst]} {
            dict set found [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $found
}

# The repair aims 0.03 ns above the setup target: aiming at zero, it stopped at +0.001 ns on release 2.0, which
# leaves nothing for the few ps by which the ECO's timer and sign-off's can differ.
set ::eco_setup_margin [expr {$::setup_margin + 0.03}]
set ::eco_hold_margin $::hold_margin
for {set round 1} {$round <= 3} {incr round} {
    set nets_before [connections]
    set masters_before [masters]
    global_route -start_incremental
    source $::env(ECO_REPAIR_HOOK)

    set changed {}
    set changed_names [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_standard_cell $inst] && (![dict exists $masters_before $name]
                || [dict get $masters_before $name] ne [[$inst getMaster] getName])} {
            lappend changed $inst
            dict set changed_names $name 1
        }
    }
    set touched [dict create]
    dict for {name pins} [connections] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement

    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "late_kit: repair round $round changed [llength $changed] cells, wires of $destroyed of\
        [dict size $touched] touched nets destroyed"
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_$round.rpt
    detailed_route -output_drc $reports/drc_repair_$round.rpt -droute_end_iter 64 -verbose 1
    puts $summary [extract_and_time repair_$round]
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
}

# Antennas
set antennas [check_antennas -report_file $reports/antennas.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/drc_antennas.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $reports/antennas.rpt]
}
puts $summary "antenna violations: $antennas"
foreach obstruction $::clock_keepouts {
    odb::dbObstruction_destroy $obstruction
}

# Fill
filler_placement $::fill_cells
global_connect
check_placement

# Router checks and nets without wires
drt::check_drc -output_file $reports/drc.rpt
set drc_count 0
set drc_file [open $reports/drc.rpt]
while {[gets $drc_file row] >= 0} {
    if {[string match "violation type:*" [string trim $row]]} {
        incr drc_count
    }
}
close $drc_file
puts $summary "router DRC violations: $drc_count"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $summary "unrouted nets: $unrouted"

# Changes beyond the replacement
set added 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $replaced_cells $name]} {
        incr added
    } elseif {[dict get $replaced_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
    dict set kept $name 1
}
set removed 0
foreach name [dict keys $replaced_cells] {
    if {![dict exists $kept $name]} {
        incr removed
    }
}
set share [expr {100.0 * ($added + $removed + $resized) / $frozen_cells}]
set line [format "changes beyond the replacement: %d added, %d removed, %d resized, %.2f %% of %d frozen cells" \
    $added $removed $resized $share $frozen_cells]
puts "late_kit: $line"
puts $summary $line

set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::late_kit_banned} {
        incr left
    }
}
puts $summary "banned cells left: $left"

set moved_macros 0
dict for {name place} $macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        incr moved_macros
    }
}
puts $summary "macros moved or changed: $moved_macros of [dict size $macros]"
puts $summary [extract_and_time eco]
close $summary

# Outputs
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $output.v
puts [read [open $reports/eco_summary.rpt]]
if {$left > 0 || $share > 3.0 || $unrouted > 0 || $moved_macros > 0} {
    error "late_kit: $left banned cells left, $share % changed, $unrouted unrouted nets, $moved_macros macros moved"
}
