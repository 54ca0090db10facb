read_db $::env(LEVEL_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps up to M7
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# bump rows 50 um apart alternate between the nets, and each net's bumps are
# 50 um apart along a row. M8 and M9 are meshes of the widest straps that the
# rules allow (2 um), placed so that every bump lies on an M9 strap and an M8
# strap of its own net. M8 and M9 are thin, so the drop follows the number of
# straps that share a bump's current.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 5.343 -pitch 14.286 -offset 9.96
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10 -offset 12.04

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts M6 to M7 cuts 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# default M8 to M9 arrays break the stream-out of the wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# flow-table macros, M4 supply pins up to the M5 straps
define_pdn_grid -name flow_tables -macro -cells fakeram7_2048x39 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid flow_tables -layers {M4 M5}

# partitions, M6 supply pins up to the M7 straps
define_pdn_grid -name partitions -macro -cells pifo_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $::env(LEVEL_DIR)/pdn.odb
