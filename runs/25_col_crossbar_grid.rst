Runs 36 and 37: column tile, read crossbar placed as a grid
===========================================================

Runs 31 to 35 left the read crossbar to the global placer, and its wire kept the column
tile's detailed route from converging. From run 36 the tile places the crossbar itself
(``flow/xb_col_tile/crossbar.tcl``, called from the global placement stage through the
level's ``preplace`` setting) and the placer places the rest around it.

Change
------

Each of the 66 bits that a column buffers (start, end and data 0 to 63) gets a slice of
cell rows across the tile, and each column a stripe of 7.32 um between x = 7.02 and
124.2 um. The slot where slice and stripe cross holds that column's two spare flops of the
bit and every cell in front of them and of the output flop whose output drives at most
four pins, on average 22 cells and 3.0 um2. The select lines, which drive all 66 bits,
are left to the placer. Cells are packed an equal share to each row of the slot, spread
along the row and clear of the taps. Each column's 67 output flops are packed the same
way above its south pins, in pin order. All of them are fixed during global placement and
movable again from then on.

The pins follow the grid. The twelve west copies of a bit (rows 0 to 11) enter at the
height of its slice, the four north copies (rows 12 to 15) side by side in slice order,
and the valid bits just below the crossbar. The request and grant pins of rows 0 to 11
take the west edge above the crossbar. The match fence became a band of rows across the
tile above the crossbar (x 6.05 to 122.04 um), in bands of eight rows with two free rows
between them.

The tile's global route now derates M3 to M6 by the kit's 0.25 and M2 by 0.5. Run 31
derated M3 and M5 by only 0.1, like the row tile, and its global route without overflow
gave a detailed route that did not converge.

The row tile's global placement was rerun with the new stage script, and its database
came out identical byte for byte, so nothing after it in the row tile was rerun.

Run 36
------

Run 36 used three rows a slice (rows 28 to 225, y 8.64 to 62.10 um), the output flops in
rows 4 to 27 and the fence from y 66.42 to 107.48 um (15 bands, 3,758 um2). Run 36a,
in a separate build, had the crossbar eight rows higher, which crowded its top rows with
the columns' control cells (77% in 8 um bins) and was stopped in its global route.

=====================  ============  ============  ============
Column tile            run 29        run 36        run 36a
=====================  ============  ============  ============
Placement WNS          -53.4 ps      -72.1 ps      -66.2 ps
Placement TNS          -4.00 ns      -13.73 ns     -14.31 ns
Clock tree WNS         -35.7 ps      -66.8 ps      -76.5 ps
Clock tree TNS         -4.00 ns      -19.84 ns     -21.41 ns
Clock tree hold        +6.0 ps       +7.3 ps       +7.7 ps
Area after the tree    7,268 um2     7,232 um2     7,242 um2
=====================  ============  ============  ============

The failing endpoints after the tree are the match's (``issue_map`` 255 endpoints and
-11.0 ns, ``owned_map`` 254 and -9.0 ns, ``gnt_col_n`` 64 and -4.2 ns), from the request
inputs across a match now 116 um wide instead of 64 um, and 97 ``col_data`` outputs by
6 ps on average.

Run 36's global route cleared overflow for 33 extra rounds without finishing, and was
stopped. A two-round global route of its clock-tree database, read for where the
overflow lies, gave:

=====  ========  =======  ========
Layer  Resource  Usage    Overflow
=====  ========  =======  ========
M2     240,407   82.8%    8,870
M3     488,343   69.2%    78
M4     375,081   84.1%    14,856
M5     360,292   49.7%    29
M6     229,620   78.9%    2,464
Total  1,693,743 71.6%    26,297
=====  ========  =======  ========

Wirelength was 838,035 um, against 863,509 um in run 33. Nearly all overflow is
horizontal and spread evenly over the crossbar, about 300 to 400 a 8 um bin, with 150 to
230 a bin in the west half of the match. A slice of three rows (0.81 um) carries the 16
row trunks of its bit, the slot's own nets, and the jogs from each column's select lines
into its 16 gates, and that is more than the derated M2, M4 and M6 tracks of 0.81 um.

Slice height and match area
---------------------------

The same two-round global route on the global placement of three layouts (run 36 itself
gave 27,770 there):

=============================  ==========  ==========  ==========
Layout                         run 36      run 36b     run 36d
=============================  ==========  ==========  ==========
Rows a slice                   3           3.5         3.5
Fence bands, area              15, 3,758   14, 3,508   16, 4,009
Free rows between bands        2           2           1
Control rows over crossbar     16          6           6
Overflow                       27,770      42,867      521,871
Wirelength                     821,177 um  857,864 um  1,354,328 um
=============================  ==========  ==========  ==========

With 3.5 rows a slice, run 36b's crossbar below y = 40 um fell to 10 to 80 overflow a bin,
from about 300. Its top rows and the match overflowed more (400 to 800 a bin), because the
columns' control cells had six rows above the crossbar instead of 16 and spilled into it,
and the match had 7% less band area. Run 36d's single free rows left the match's repair
buffers no room, and its placement spread the match over the tile (half as much wire
again). Neither was taken further.

Run 37: 3.4 rows a slice
------------------------

Run 37 tried to keep most of the crossbar's relief and the match's area: 3.4 rows a slice
(rows 24 to 247), output flops in rows 4 to 23, 14 control rows, and the fence from
y 71.82 to 109.89 um. Three forms were placed:

=====  =========================  ========  ===================  ============
Run    Fence bands                Density   HPWL at global       Overflow
=====  =========================  ========  ===================  ============
37     13 of nine rows, 3,664     0.58      1,553,267 legalised  1,254,946
37b    10 of twelve rows, 3,758   0.58      1,721,158            not run
37c    10 of twelve rows, 3,758   0.65      652,689              57,597
=====  =========================  ========  ===================  ============

HPWL is summed over the signal nets from the cells' positions, and overflow is the same
two-round global route on the global placement. In runs 37 and 37b the placer's top-level
region (the columns' control cells and the buffers that timing-driven placement keeps,
about 2,640 cells) went from 0.67 to 1.73 million um of wire in its last 40 iterations,
as it pushed its overflow from 0.23 to 0.10, and the column control cells ended far from
their stripes. Run 36d shows the same. At a density of 0.65 (run 37c) the region stayed
in place, and the crossbar's body below y = 48 um came out nearly clean again (10 to 80
a bin), but the match band and the top of the crossbar overflowed by 300 to 650 a bin,
most of it on nets of the buffers that timing-driven placement had kept in the match.

So a wider slice clears the crossbar, and every layout tried so far then overloads the
match band above it. The match's one-cycle loop spans the band's 116 um width, and its
request and grant wires meet the columns' control there. Run 36's settings stay
committed, and the match's own layout is the next thing to change.

M2 derating
-----------

The project derates M2 by 0.5 for the cells' pin access and rails, where the kit's flow
derates every layer by 0.25. A slice of three rows has about 19 usable M2 tracks, 17 on
M4 and 13 on M6, some 48 in all, against about 31 that its trunks, slot nets and select
jogs need, and the 0.5 derating leaves the global router about 32. The same two-round
global route of run 36's clock-tree database with M2 at 0.25 left 5,140 overflow (M2
72.4%, M4 72.9%, M6 70.9%) against 26,297, and 8,258 on run 36a's. A full global route of
run 36 with M2 at 0.25, in a separate build at four threads, was still clearing overflow
after 45 rounds (about 2.5 minutes a round by then) and was stopped. Whether the detailed router can use that
much of M2 over the crossbar is not known, and the project's setting stays at 0.5.

Top on run 36's views (run 38, trial)
-------------------------------------

Views written from run 36's clock-tree database with placement parasitics (one session a
corner) took the top through global route in a separate build, with the row tile's views
of run 25, to see what the column tile's new pin order does there.

==========================  ================================
Top, trial                  run 38
==========================  ================================
Placement WNS               +36.0 ps
Clock tree WNS / TNS        -28.9 ps / -0.13 ns, hold +6.1 ps
Global route WNS / TNS      -110.5 ps / -1.62 ns, hold -37.0
Overflow after ten rounds   37,139 (M6 21,732, M4 5,665)
==========================  ================================

About 14,000 of the overflow lies in the south strip under the column tile
(x 140 to 220 um), about 2,400 at the corner of the statistics block's notch, where the
west arm's buses turn toward the column tile, and about 650 in the channel between the
arm and the column tile. Run 32 was routed at other settings (density 0.80, no output
buffers), so the two do not compare directly.

Not done
--------

Runs 36 and 37 were not routed in detail, and run 36's global route was stopped. The top's
trial was not routed in detail either.
