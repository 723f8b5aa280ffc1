# Trial of smaller buffers at the roots of the earliest clock-gate branches, on a copy of an ECO database
# RESIZES lists instance, old cell and new cell, one per line, as scripts/clock_balance.tcl writes them.

source flow/config.tcl
set_thread_count $::threads

read_db $::env(INPUT_DB)
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
global_route -start_incremental

# Resizes
# A smaller buffer fits where the larger one stood. Its pins lie elsewhere, so both of its nets are routed again.
set touched [dict create]
set count 0
set channel [open $::env(RESIZES)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "clock_balance: no $old named $name"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "clock_balance: $name cannot become $new"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    incr count
    puts "clock_balance: $name $old -> $new"
}
close $channel

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt
puts "clock_balance: $count buffers resized, [dict size $touched] nets routed again"

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $::env(OUTPUT).v
