source flow/common.tcl
read_db $::env(BUILD)/scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails on every row, M5 and M6 straps, pins on M6 for the top
define_pdn_grid -name core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(POWER_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(POWER_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
    -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
    -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_supplies
write_db $::env(BUILD)/pdn.odb
