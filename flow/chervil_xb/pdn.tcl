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
# The core's M6 pairs (VSS, then VDD) stop at the row tiles, which have their own below.
# They start 3.73 um into the 5.4 um pitch, counted from y = 0, so that none lies across
# a tile's north edge, where the channel's M5 stripes would run on into the tile to meet it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.334
# M7 at half the M6 pitch, so that no row tile supply pin is more than 2.7 um of M6 from a
# strap (4.75 um at 10.8 um, where the drop to row tile 0 read about 30 mV).
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut array between M6 and M7 breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Row tiles: M6 pairs of their own, in the tile's coordinates, drop onto its M5 supply pins
# The sign-off drop analysis feeds each supply pin of a tile at the middle of the pin, so a
# pair crosses each of the pins' five middle rows (3.29, 73.22, 91.26, 94.32 and 112.35 um
# up the tile), 0.18 um to either side of it. The regular pairs fall between those rows
# and 0.66 um clear of the tile's south-edge signal pins. pdngen drops the core's M6 over
# the tiles.
define_pdn_grid -name row_tiles -voltage_domains CORE -macro -cells xb_row_tile -halo {0 0 0 0}
add_pdn_connect -grid row_tiles -layers {M5 M6}
add_pdn_stripe -grid row_tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.66
foreach middle {3.29 73.22 91.26 94.32 112.35} {
    add_pdn_stripe -grid row_tiles -layer M6 -width 0.288 -spacing 0.072 -pitch 180 \
        -offset [expr {$middle - 0.18}] -number_of_straps 1
}
add_pdn_connect -grid row_tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Column tile: the M7 straps drop onto its M6 supply pins
define_pdn_grid -name col_tile -voltage_domains CORE -macro -cells xb_col_tile -halo {0 0 0 0}
add_pdn_connect -grid col_tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage $build/3_pdn.odb
