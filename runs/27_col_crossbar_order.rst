Run 39: column tile, slot cells in read-bus row order
=====================================================

Run 36 placed the read crossbar as a grid, but its global route still overflowed
horizontally over the whole crossbar. We measured where the horizontal wire goes, as the
half-perimeter of each net whose middle lies in the crossbar's rows (y 9 to 62 um), on run
36's clock-tree database:

==========================================  ======  ===============
Nets                                        Count   Horizontal wire
==========================================  ======  ===============
Read-bus trunks and their repair buffers    1,010   112,000 um
Nets driven inside the 16 column buffers    25,890  77,000 um
Everything else                             2,823   9,000 um
==========================================  ======  ===============

The trunks are the crossbar's own wiring and cannot shrink. The slots' share, 73 um a slot
of 7.32 um, was the surprise. A slot's 16-to-1 select is built from AND2, AO21, AO22 and
AO32 gates, each taking one or two read-bus rows and the column's select lines for them.
The select lines run down the stripe, and the slot packed its cells in the order that
``crossbar_cone`` found them, so nearly every gate needed a horizontal jog to its select
line and its neighbours.

Change
------

``crossbar_order`` gives each slot cell a key, the mean row of its read-bus inputs, or for a
cell without one the mean key of the slot cells that drive it, and ``crossbar_pack`` lays
the slot out west to east in key order, each cell going to the row of the slot with the
least cell width so far. A row's gates then sit at the same x in every slice, under that
row's select lines, and the spare flops and the last selects sit in the middle of the slot.
Everything else is as in run 36 (three rows a slice, match band above, density 0.58).

The tile's global route now derates every layer by the kit's 0.25. M2 had 0.5 before.

Results
-------

Two-round global routes on the global placement, read for comparison only:

=====================  ============  ============
Global placement       run 36        run 39
=====================  ============  ============
Overflow, M2 at 0.5    27,770        13,364
Overflow, M2 at 0.25                 1,609
Wirelength, M2 at 0.5  821,177 um    802,458 um
=====================  ============  ============

With M2 at 0.5 the crossbar's bins fell from 300 to 400 overflow to 50 to 200, and what
is left lies mostly in the west half of the match band. The slot nets' horizontal wire in
the crossbar's rows fell from 77,000 to 58,000 um at global placement.

A run with 3.5 rows a slice and the same order (run 39b, settings of run 36b) diverged in
global placement, as runs 36d and 37 did, and was not taken further.

=====================  ============  ============
Column tile            run 36        run 39
=====================  ============  ============
Placement WNS          -72.1 ps      -58.5 ps
Placement TNS          -13.73 ns     -12.12 ns
Placement hold         +15.5 ps      +11.3 ps
Area at placement      6,927 um2     6,933 um2
Clock tree WNS         -66.8 ps      -66.9 ps
Clock tree TNS         -19.84 ns     -16.35 ns
Clock tree hold        +7.3 ps       +7.1 ps
Area after the tree    7,232 um2     7,251 um2
=====================  ============  ============

Command: ``make flow-xb_col_tile-grt FLOW_ROUTE_THREADS=8`` in the project build.

Global route
------------

The first global route of run 39 (every layer at 0.25, up to 100 rounds) came down to a
few hundred overflowing gcell edges within 12 rounds, then took about two minutes a
round and had not ended after 54. Routes in separate builds from the same clock-tree
database, each stopped with what was left (``-allow_congestion``):

=====================================  ========  =========  ==========  ========
Global route                           Overflow  Setup WNS  Setup TNS   Hold WNS
=====================================  ========  =========  ==========  ========
40 rounds                              168       -1,125 ps  -1,144 ns   -311 ps
12 rounds, 10% critical nets           215       -587 ps    -362 ns     +3.3 ps
12 rounds, ``-resistance_aware``       182       -284 ps    -153 ns     +3.9 ps
=====================================  ========  =========  ==========  ========

Slack is from the global routes' parasitics. Past 12 rounds the router cleared little
more overflow and paid for it in wire: at 40 rounds the clock tree's second level had a
410 ps net, and a match net from the west pins at x = 12 um to gates at 57 to 91 um ran
255 um of guides on M2 and 205 um on M3 (880 ps). The platform's wire model gives M2 and
M3 46 and 36 ohm a um against 12 on M6, so the detours cost more than their length
suggests. With
``-resistance_aware`` the router weighs each layer's resistance, which kept the long
nets higher. The flow now stops after 12 rounds with that option. The 12-round route
with the option gave the same figures in the project build at eight threads as in a
separate build at three.

The 40-round result went into detailed routing first, which left 52,088 violations after
its first iteration (33 minutes at eight threads, 19 GB) and was stopped in its second,
once the 12-round result was known.

Detailed route
--------------

The 12-round result went into detailed routing at eight threads (``make
flow-xb_col_tile-route``). Each iteration takes about 33 minutes and up to 21 GB:

=========  ==========================  ================  =================
Iteration  Run 39                      Run 31            Row tile, run 25
=========  ==========================  ================  =================
0          50,804 (28,830 on M2)       47,516            16,240
1          18,268 (8,815 on M2)        22,050            2,435
2          17,564 (8,403 on M2)        23,300            1,723
=========  ==========================  ================  =================

M2 holds most of them, end-of-line keep-outs (5,547 after iteration 1) and shorts (1,380)
first. The tile's global route takes 51% of M2's raw tracks, where the row tile's takes
28%, and it has 824,275 um of wire in 14,207 um2, 2.3 times the row tile's density
(501,778 um in 19,686 um2). The third iteration cleared only 4%, as run 31's did not
clear at all, so the route was stopped at the start of its fourth. The tile has less
routing room than its wire needs at 50% utilisation, and what to change (less wire in the
match and the crossbar's slots, or a layer plan that keeps M2 for pin access) is open.
