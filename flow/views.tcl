# Hand-off views of the routed block, one corner per session
# With several corners loaded, a timing model takes the slow corner's clock-to-output for the fast one too, so each
# corner runs alone.

source flow/config.tcl
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set reports $::env(REPORT_DIR)
set spef $views/$::env(DESIGN)_$corner.spef
set_thread_count $::threads

# The late kit's views name their own Liberty files, cells first.
read_db $::env(INPUT_DB)
source scripts/cut_resistance.tcl
set_cut_resistance $::env(VIEW_TECH_LEF)
set libraries [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : $::lib_files($corner)}]
foreach file $libraries {
    read_liberty $file
}
set ::clock_tree_built 1

if {$::env(VIEW_STEP) eq "timing"} {
    # Parasitics and timing of the extracted layout, with the functional constraints
    # The constraints come after the parasitics, because their port delays count from the register nearest the mean
    # clock arrival.
    # Each corner takes the rules that sign-off times it with: the kit's capacitance times 1.12 at slow and 0.88 at
    # fast. The extractor is OpenROAD's, the one that sign-off runs, on a DEF of the database. The layout tool's own
    # extraction read a late kit ECO 74 ps slower at slow than sign-off's (setup -0.027 against
    # +0.047 ns), which gave its model a minimum period above 6.25 ns.
    set def $reports/views_$corner.def
    write_def $def
    set lefs [list $::env(VIEW_TECH_LEF) $::cell_lef $::sram_lef]
    if {[catch {exec env DEF=$def LEFS=$lefs RULES=[file normalize $::env(VIEW_RULES)] SPEF=$spef \
            $::env(EXTRACTOR) -no_splash -no_init -threads $::threads -exit scripts/extract_spef.tcl \
            > $reports/extract_$corner.log 2>@1} message]} {
        error "views: extraction failed, see $reports/extract_$corner.log: $message"
    }
    file delete $def
    read_spef $spef
    read_sdc $::env(SDC_FILE)

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_$corner.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt
    report_clock_skew > $reports/clock_skew_$corner.rpt
    set summary [open $reports/timing_$corner.rpt w]
    puts $summary [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $summary
    puts [read [open $reports/timing_$corner.rpt]]
} elseif {$::env(VIEW_STEP) eq "model"} {
    # Timing model
    # Its constraints leave out the driving cells, which the model would otherwise count into every arc.
    read_spef $spef
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

    # Abstract and netlists, with and without the physical cells
    # The kit has no tap cells. The netlist with the physical cells carries the supplies for layout versus schematic.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
        write_verilog -remove_cells [concat $::fill_cells $::decap_cells sg13g2_antennanp] $views/$::env(DESIGN).v
        write_verilog -include_pwr_gnd $views/$::env(DESIGN)_physical.v
    }
} else {
    # Port timing under the model's constraints, for the check of the models
    # An input's setup is its data delay to a register less that register's clock delay plus its setup time, and its
    # hold the clock delay less the data delay plus the hold time, worst over the registers it reaches. An output's
    # time runs from the launching clock edge. Paths under a max delay bound carry no check and are left out.
    read_spef $spef
    read_sdc $::env(VIEW_SDC)
    set report [open $reports/ports_$corner.rpt w]
    puts $report "# direction port clock clock_edge check data_edge time_ns"

    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    foreach port $data_inputs {
        set worst [dict create]
        foreach data_edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                foreach end [find_timing_paths -${data_edge}_from $port -path_delay $delay -group_path_count 1000 \
                        -endpoint_path_count 1] {
                    if {![$end is_check]} {
                        continue
                    }
                    # Both ends of the data path are read off the stored path, because the end's own arrival time
                    # moves by a period where hold is checked against the edge before.
                    set data [expr {[[$end path] arrival] - [[lindex [$end points] 0] arrival]}]
                    set time [expr {$check eq "setup" ? $data - [$end target_clk_delay] + [$end margin] \
                        : [$end target_clk_delay] - $data + [$end margin]}]
                    set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set key [list [get_name [$end target_clk]] $clock_edge $check $data_edge]
                    if {![dict exists $worst $key] || $time > [dict get $worst $key]} {
                        dict set worst $key $time
                    }
                }
            }
        }
        dict for {key time} $worst {
            puts $report [format "input %s %s %.5f" [get_name $port] $key [sta::time_sta_ui $time]]
        }
    }

    # Output arrivals are read per clock edge at the port, which would mix in a path from an input port, so there
    # must be none. The model keeps such paths apart, as combinational arcs.
    if {[llength [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained]]} {
        error "views: a path runs from an input to an output, which the port timing cannot tell from a clocked one"
    }
    foreach port [all_outputs] {
        with_output_to_variable arrivals { report_arrival -digits 5 $port }
        foreach {- clock mark rise_early rise_late fall_early fall_late} [regexp -all -inline \
                {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $arrivals] {
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]]
            foreach {data_edge check time} [list rise min $rise_early rise max $rise_late fall min $fall_early \
                    fall max $fall_late] {
                if {[string is double -strict $time]} {
                    puts $report [format "output %s %s %s %s %s %.5f" [get_name $port] $clock $clock_edge $check \
                        $data_edge [expr {$time - $edge_time}]]
                }
            }
        }
    }
    close $report
}
