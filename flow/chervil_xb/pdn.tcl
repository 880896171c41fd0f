# Top grid: M1 and M2 rails in the channels, an M6 and M7 mesh over everything that picks up
# the row tiles on their M5 pins and the column tile on its M6 pins

source $::env(FLOW_ROOT)/flow/scripts/load.tcl
read_stage $build/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs keep clear of the rows of the tiles' south-edge pins (y = 11.808, 103.344,
# 204.336 and 396.864 um; 1.008, 0.744, 4.536 and 2.664 um on the 5.4 um pitch). At an
# offset of 0.513 um a VSS strap covered row tile 2's pin row and the channel's M5 stripes
# ended right under it, and run 61's router left 17 shorts between VSS and read buses
# there; each pair now starts 3.35 um into the pitch (the grid starts at y = 0.396 um).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.954
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut array between M6 and M7 breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Row tiles: the mesh runs on over them and drops onto their M5 supply pins
define_pdn_grid -name row_tiles -voltage_domains CORE -macro -cells xb_row_tile -halo {0 0 0 0}
add_pdn_connect -grid row_tiles -layers {M5 M6}

# Column tile: the M7 straps drop onto its M6 supply pins
define_pdn_grid -name col_tile -voltage_domains CORE -macro -cells xb_col_tile -halo {0 0 0 0}
add_pdn_connect -grid col_tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage $build/3_pdn.odb
