# Column tile settings

set sdc_func $root/flow/sdc/xb_col_tile.func.sdc

set macro_lefs {}
set macro_libs(slow) {}
set macro_libs(fast) {}
set macro_libs(typical) {}

# Floorplan
set die_width 125.28
set die_height 81.54
set core_margin 1.08
set target_utilisation 50

# Read crossbar: x range of its column stripes in um, its first and last row, the rows of
# each bit's slice, and the first and last row of the output flops
set crossbar_x {7.02 57.00}
set crossbar_rows {22 291}
set crossbar_slice_height 4.1
set crossbar_output_rows {4 21}

# Match fence east of the crossbar: left, bottom, right and top in um, then the rows of each
# band and the free rows between bands
set match_fence {57.54 7.02 123.12 75.0}
set match_fence_rows 8
set match_fence_gap 2

# Placement and scan
# The match's bands hold its cells at about 49%. At a target density of 0.58 the placer
# packed its grant and accept logic at x 70 to 90 um and y 50 to 70 um, where the first
# round of global route overflowed by 1,135 of 1,866 in run 57, so the target is 0.52.
set top_layer M6
set place_density 0.52
set slvt_share 0.23
set scan_chains 4
# Scan-enable leaves with more SE pins than this are split by place at placement (run 57a's
# routed tile had 172 to 227 SE pins over the slew limit, on leaves that the row selects'
# stripes spread over the crossbar).
set enable_fanout 24
set scan_first_chain 0

# Cells placed ahead of global placement: script and procedure
set preplace {flow/xb_col_tile/preplace.tcl crossbar_place}
