source flow/common.tcl
read_db $::env(BUILD)/scan.odb

# supplies of cells, tiles and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top grid
# M1 and M2 rails and M5 and M6 straps wherever there are rows, as in the
# tile. M7 straps run across the tiles and the spine alike, and the M8 and M9
# mesh above them carries the supply from the bump sites on M9. The bumps
# stand 50 um apart, so most of the drop is the spreading from each bump
# through the mesh, and the mesh is made as dense as M8 and M9 allow.
define_pdn_grid -name core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(POWER_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(POWER_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
    -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
    -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) \
    -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_STRAP_WIDTH) -spacing $::env(MESH_STRAP_SPACING) \
    -pitch $::env(MESH_STRAP_PITCH) -offset $::env(MESH_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_STRAP_WIDTH) -spacing $::env(MESH_STRAP_SPACING) \
    -pitch $::env(MESH_STRAP_PITCH) -offset $::env(MESH_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so the cuts
# between M6 and M7 and between M8 and M9 get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name tiles -macro -cells $::env(TILE_CELL) -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The core's M5 straps cross an SRAM's 8.4 um width only once or twice a
# rail, so the SRAM grid adds its own M5 straps across the M4 supply pins and
# joins them to the M6 straps above.
define_pdn_grid -name srams -macro -cells $::env(SRAM_CELLS) -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width $::env(SRAM_STRAP_WIDTH) -spacing $::env(SRAM_STRAP_SPACING) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

check_supplies
write_db $::env(BUILD)/pdn.odb
