# Column tile settings

set sdc_func $root/flow/sdc/xb_col_tile.func.sdc

set macro_lefs {}
set macro_libs(slow) {}
set macro_libs(fast) {}
set macro_libs(typical) {}

# Floorplan
set die_width 125.28
set die_height 113.40
set core_margin 1.08
set target_utilisation 50

# Placement and scan
set top_layer M6
set place_density 0.58
set slvt_share 0.23
set scan_chains 4
set scan_first_chain 0
