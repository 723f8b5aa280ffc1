# Estimates from the extraction rules of the slow sign-off corner
# The platform's wire values would otherwise replace the rules when stage scripts source them.
set_extraction_rules_file -flow $::env(ESTIMATE_RULES)

# Via resistance of the estimates
# laypnr's forecast takes each via's resistance from set_layer_rc alone, not from the database, so it kept the
# platform's 2 ohm after set_cut_resistance. The database's values, the LEF's by then, are set here as well, and
# -fitted keeps the rules in force for the wires.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / [sta::resistance_ui_sta 1.0]}] \
            -fitted
    }
}
