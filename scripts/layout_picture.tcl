# PNG of a database with the pipeline registers in red, by klayout in batch mode
read_db $::env(PICTURE_ODB)
set def [file rootname $::env(PICTURE_PNG)].def
write_def $def
exec klayout -b -r scripts/layout_picture.py \
    -rd def_file=$def \
    -rd lef_files=[join [concat $::env(TECH_LEF) $::env(SC_LEF_FILES)]] \
    -rd gds_files=[join $::env(GDS_FILES)] \
    -rd layer_properties=$::env(KLAYOUT_PROPERTIES) \
    -rd highlight=*pipe_* \
    -rd size=$::env(PICTURE_SIZE) \
    -rd png=$::env(PICTURE_PNG) >@ stdout 2>@ stderr
file delete $def
