# Extraction orders each wire again and drops the router's patches (RECT
# pieces that fill a metal's minimum area) from it, so it runs in a session
# of its own that writes no database. EXTRACT_ODB and EXTRACT_SPEF name
# another database and SPEF (the ECO stage uses them).
set odb $::env(BUILD)/final.odb
set spef $::env(BUILD)/views/$::env(DESIGN).spef
if {[info exists ::env(EXTRACT_ODB)]} { set odb $::env(EXTRACT_ODB) }
if {[info exists ::env(EXTRACT_SPEF)]} { set spef $::env(EXTRACT_SPEF) }
read_db $odb

# The technology LEF gives the cuts no resistance, so they take the
# platform's figures, which are in kohm.
set rc [open $::env(SET_RC_TCL)]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer ne "NULL"} {
            $layer setResistance [expr {1000.0 * $kohm}]
        }
    }
}
close $rc

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $spef]
write_spef $spef
