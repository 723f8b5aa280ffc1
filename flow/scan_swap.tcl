# Scan flops in place of plain flops

# The router's own scan replacement crashes once the power grid exists on this kit, and the masters differ in pin
# count, which swapMaster refuses. Each flop is therefore rebuilt under its own name on the scan master.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_flop_map $plain]} {
        continue
    }
    set scan_master [$db findMaster [dict get $::scan_flop_map $plain]]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }

    # Scan data loops back to the flop's own output until the chains are stitched
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_q_$swapped"]
    }
    [$flop findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan swap: $swapped flops now on scan masters"
