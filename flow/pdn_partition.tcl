read_db $::env(LEVEL_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps, supply pins on M6
# each 5.4 um pair of straps takes 8 of 112 M5 tracks and 12 of 84 M6 tracks,
# which leaves the sublist buses well over 80% of both layers
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sublist macros, M4 supply pins up to the M5 straps
define_pdn_grid -name sublist_macros -macro -cells fakeram7_64x256 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sublist_macros -layers {M4 M5}

pdngen

write_db $::env(LEVEL_DIR)/pdn.odb
