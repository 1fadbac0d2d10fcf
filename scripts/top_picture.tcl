# PNG of the placed top, tap accumulators in red, by klayout in batch mode
# klayout finds LEF files relative to the DEF, so every path is made absolute.
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$::env(BUILD)/placed.odb"}]
set png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(BUILD)/placed.png"}]
read_db $odb
set def [file rootname $png].def
write_def $def
exec klayout -b -r scripts/layout_picture.py \
    -rd def_file=$def \
    -rd lef_files=[join [lmap lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {file normalize $lef}]] \
    -rd gds_files=[join $::env(GDS_FILES)] \
    -rd layer_properties=$::env(KLAYOUT_PROPERTIES) \
    -rd highlight=*tap_acc* \
    -rd size=240 \
    -rd png=$png >@ stdout 2>@ stderr
file delete $def
