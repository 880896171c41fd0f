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
# Each M6 pair (VSS, then VDD) starts 3.73 um into the 5.4 um pitch, counted from y = 0
# (the grid itself starts at y = 0.396 um). Only 3.721 to 3.864 um works for all four row
# tiles: the pair must cross the short M5 supply pins between each tile's south edge and
# its register files' pin channels (1.057 to 5.512 um into the tile), keep off the tiles'
# south-edge pin rows (1.008, 0.744, 4.536 and 2.664 um into the pitch, 0.084 um tall) and
# cross no tile's north edge, since the channel's M5 stripes then run on into the tile to
# meet it. Row tile 1's pin row is left 0.134 um above its pair.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.334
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
