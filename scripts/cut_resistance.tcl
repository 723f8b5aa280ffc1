# Via resistance of the technology LEF, put back into the database before extraction
# The platform's RC script sets each via layer to 2 ohm, a tenth of the kit's 20 ohm for Via1 to Via4, and the
# database keeps that from the floorplan on. Sign-off extracts with the kit's values, so every extraction whose
# result is compared with sign-off or handed over takes them from the LEF as well.

proc set_cut_resistance {lef} {
    if {![file isfile $lef]} {
        error "cut_resistance: no technology LEF $lef"
    }
    set channel [open $lef]
    set layer ""
    set type ""
    set values [dict create]
    while {[gets $channel line] >= 0} {
        set words [split [string trim [lindex [split $line "#"] 0]]]
        set words [lsearch -all -inline -not -exact $words ""]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set type ""
            }
            TYPE {
                set type [lindex $words 1]
            }
            END {
                if {[lindex $words 1] eq $layer} {
                    set layer ""
                }
            }
            RESISTANCE {
                if {$layer ne "" && $type eq "CUT" && ![dict exists $values $layer]} {
                    dict set values $layer [string trimright [lindex $words 1] ";"]
                }
            }
        }
    }
    close $channel
    if {![dict size $values]} {
        error "cut_resistance: no via layer with a resistance in $lef"
    }

    set tech [ord::get_db_tech]
    set changes {}
    dict for {name ohms} $values {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut_resistance: the database has no layer $name of $lef"
        }
        if {![string is double -strict $ohms]} {
            error "cut_resistance: $name has the resistance '$ohms' in $lef"
        }
        lappend changes "$name [$layer getResistance] -> $ohms"
        $layer setResistance $ohms
    }
    puts "cut_resistance: [join $changes {, }] ohm"
}
