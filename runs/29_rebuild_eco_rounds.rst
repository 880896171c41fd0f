Runs 41 to 44: rebuild from a clean build, ECO detours, row-tile straps, top pin order
=====================================================================================

The build folder was empty at the start of this session, so every level was built again
from the committed files (``make flow-xb_row_tile-views``, ``make
flow-xb_col_tile-views``, ``make flow-chervil_xb-synth``). Run 41, the top's run on the
column tile's final views of run 39, was lost with the old build and has no result.

Rebuild (run 39 and run 25 again)
---------------------------------

The rebuild repeats the recorded runs at the same thread counts. The row tile from the
committed files of commit 1d7b662 gave placement -68.0 ps (TNS -0.44 ns), clock tree
-42.7 ps, global route -73.1 ps and final -40.0 ps, hold +2.1 ps, 10,371 um2, as run 25.
The column tile gave placement -58.5 ps with hold +11.3 ps (6,933 um2), global-route hold
+3.9 ps, 1,030 router violations after iteration 3 of its route, and in its ECO stage the
same 2,501 changed cells, 5,605 nets routed again and 65,158 violations at the start of the
ECO's route, as run 39. The ECO's database, extracted at the start of the second round
below, gives slow setup -1,099.1 ps, TNS -868.2 ns, fast setup -839.5 ps and hold +13.4 /
+1.1 ps, run 39's final figures.

Column tile: cause of the 1.3 ns trunk
--------------------------------------

The worst path of run 39 (``rd_data[923]`` to ``column[1].u_buffer/col_data_n[27]``)
runs through ``wire19082``, a BUFx16f that repair placed at (74.0, 63.0) um. Its 16 loads
are the B2 pins of the bit's AO32 selects, one a column, in one slice at y = 32.5 um from
x = 9.6 to 119.5 um. A straight trunk needs about 30 um down and 110 um across. The routed
net on the ECO stage's database (``8_eco.odb``, read with the odb Python API) is 605.4 um
long, with 466 vias and wire on M2 to M6 (113, 126, 111, 167 and 97 um), and its box
reaches from y = 0.4 to 112.0 um: the router took the net around the tile. Its load is
131.8 fF and the slew at its far pins 2.6 ns.

Nets whose routed length exceeds twice their pins' half-perimeter (with an allowance for
pin count) plus 5 um and is over 40 um:

==========================  =========  =========================
Database                    Nets       Their wire
==========================  =========  =========================
Detailed route (8_route)    21         2,652 um
ECO stage (8_eco)           146        43,540 um
==========================  =========  =========================

Among the ECO's are the read-bus trunks of the north-edge rows (16 loads, 570 to 630 um
each, against about 120 um of half-perimeter). The ECO stage destroys the wire of every net
of a changed or moved cell and of the route's last violations, and the router, starting
from 65,158 violations in the crowded crossbar, closed them partly by long detours. The
global-route estimate that the repair used does not see them.

Column tile: second ECO round
-----------------------------

The ECO stage now takes its input and output from ``FLOW_ECO_INPUT`` and
``FLOW_ECO_OUTPUT``, and the column tile runs a second round (``8_eco2``) on the first
round's extraction; the final stage reads ``FLOW_FINAL_INPUT``. Second round, slow corner,
extracted parasitics for unchanged nets and estimates for changed ones:

::

    eco before:  slow setup worst slack -1099.1, fast setup -839.5
    [INFO RSZ-0034] Found 236 slew violations.
    [INFO RSZ-0045] Inserted 385 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 1414 instances: 676 up, 0 up match, 0 down, 738 VT
    eco after repair_timing:  slow setup worst slack -219.7, fast setup -10.9
    eco: 16928 SLVT of 58218 cells (29.1%)
    eco: 1275 new, resized or moved cells (554 moved)
    eco: 2926 nets to route again
    [INFO DRT-0199]   Number of violations = 64595.

The round's route ended at 0 violations. Final stage (``9_final.log``), extracted: slow
setup -1,039.6 ps, TNS -779.2 ns, hold +0.9 ps, 7,488 um2, 58,218 cells of which 16,928
SLVT (29.1%). The second round bought 60 ps. Its database still has 152 detoured nets
(41,687 um), among them the same north-row trunks (``wire19082``'s net 600 um long, and
the worst path 1,252 ps at the same AO32 input).

The guides that the ECO's incremental global route stored for these nets (``getGuides`` on
``8_eco.odb``) already cover the whole tile: 731 guide boxes on M1 to M6 from x = 2.3 to
125.3 um and y = 0 to 113.4 um for ``wire19082``'s net. So the global router, not the
detailed router, sent them around: with every other net's wire in place and the column
tile's 0.25 adjustment on M2 to M6, a net that is routed again finds no capacity on its
straight path through the crossbar and is maze-routed round it, while the repair counts it
at its placement estimate. Not tried yet: giving the ECO's global route the capacity that
the routed wires leave (no adjustment) so that the new guides stay straight and the
detailed router resolves the overflow locally, and routing again every net whose wire
comes out more than twice its estimate.

Row tile: straps over the link banks and a second ECO round (run 42)
--------------------------------------------------------------------

Run 25's static drop (1.83% VDD, 1.93% VSS against 1.5%) sat at the link banks, each M4
rail of a 6.08 um bank feeding through the one via under the single M5 strap pair across
it. ``flow/xb_row_tile/pdn.tcl`` adds two more strap pairs over each of the four columns of
link banks, each at least 0.8 um from the regular pairs (a trial of the stage kept every
shape connected, ``PSM-0040``). The tile was rebuilt from its grid, with a second ECO
round to route the first round's violations again.

=========================  =========================  =========================
Row tile                   Run 25                     Run 42
=========================  =========================  =========================
Placement                  -68.0 ps, TNS -0.44 ns     -68.0 ps, TNS -0.44 ns
Clock tree                 -42.7 ps                   -42.7 ps
Global route               -73.1 ps, hold +8.0 ps     -107.4 ps, hold -6.7 ps
Route violations           6                          7
ECO start (extracted)      -61.4 ps                   -126.0 ps
ECO repair, estimate       not recorded               -126.0 to -39.0 ps
Final, extracted           -40.0 ps, TNS -0.20 ns     -82.7 ps, TNS -0.36 ns
Router violations, final   5                          6
Static drop VDD / VSS      1.83% / 1.93%              0.93% / 0.81%
Cells, SLVT share          57,006, 20.2%              57,020, 20.3%
=========================  =========================  =========================

The extra straps take M5 tracks over the east part of the tile, where the south pins'
wires rise, and the global route came out 34 ps worse before any ECO; the two changes were
not run apart, so the final figures mix them. The second round routed the first round's
eight violations again and ended with six.

Whole sign-off of run 42 (``signoff run signoff/xb_row_tile.toml -j 6 --record``):
the ir check passes (VDD 0.93%, VSS 0.81%, at most 1.5%), and failed only on its pending
row, which is now removed; slack is open (output setup -82.5 ps SS, -48.4 ps TT, -27.8 ps
FF, req_single[17] from row 1 first; register setup and hold pass), electrical is open (17
scan-enable pins at 330.5 ps against 320 ps at FF) and routing is open (six M4 violations
at register-file pins). The other 23 checks pass. The tile is kept with the straps: the
drop is a property of the grid, while the output misses are the open budget of the
request outputs. With the pending row removed, the same command gave ``SIGNOFF OPEN
xb_row_tile`` (24 passed; open: routing, slack, electrical), recorded in
runs/signoff.csv.

Top: west pin order (trials 43a and 43b)
----------------------------------------

Two trials of the top to global route in separate builds, on interim views of this
session's tiles (``flow/scripts/views_interim.tcl`` from each tile's global route: timing
from placement estimates, abstracts blocked on every tile layer over the outline), four
threads. 43a is the committed top; 43b puts the west pins of ports 12 to 15, whose ingress
and credits go to row tile 3, between ports 7 and 8, at tile 3's height (y 135 to 258 um),
instead of at the south end of the edge.

======================  ======================  ======================
Top                     43a (port order)        43b (tile order)
======================  ======================  ======================
Placement WNS           +26.1 ps                +11.4 ps
Clock tree WNS / TNS    -117.5 ps / -1.35 ns    -131.5 ps / -2.36 ns
Global route WNS / TNS  -141.5 ps / -1.42 ns    -82.3 ps / -1.21 ns
Global route hold       -86.9 ps                -69.3 ps
Overflow                26,109 (M6 19,956)      24,255 (M6 18,455)
Wire length             760,280 um              680,322 um
======================  ======================  ======================

Overflow by 16 um square of the congestion report (entries summed over layers), x from
112 to 144 um:

=============  ============  ============
y (um)         43a           43b
=============  ============  ============
0 to 16        2,987         2,704
16 to 112      about 6,000   about 2,750
272 to 336     about 2,700   about 2,600
=============  ============  ============

In 43a the congestion report lists 1,652 ``ing_data`` entries in the band over tile 2's
east end (y 16 to 112 um), where the buses of tiles 0 and 1 turn onto M6 toward the column
tile's west edge; the tile order moves tile 3's ingress off that band, and the band's
overflow halves. What is left is (1) the south strip under tile 2's east end (tile 2's
read buses, the column tile's outputs to ports 0 to 3 and their egress stripes) and (2)
the corner of tile 1 under the notch, where 129 repair buffers of the buses of tile 0
stand in the channel between tiles 0 and 1. The tile order is committed in
``flow/chervil_xb/floorplan.tcl``; the interface document gives the new order.

Not done
--------

- Column tile: whole sign-off (``signoff run signoff/xb_col_tile.toml -j 10 --record``) of
  the second round's database: 24 checks pass (lock, design, bench, coverage, equiv, lvs,
  drc, ir, routing, mutants, gatesim, corners among them); slack open (setup -1.040 ns SS,
  -0.903 ns TT, -0.848 ns FF; output setup -59.9 ps SS, gnt_col[45]) and electrical open
  (1,720 pins over the slew limit at SS, 2.56 ns worst); it failed only on the pending
  row of its missing record, which is now removed. The rerun with the row removed (``-j 8 --record``) gave ``SIGNOFF OPEN xb_col_tile`` (24 passed; open: slack, electrical), recorded in runs/signoff.csv.
- The column tile's detours: the ECO's global route is to be given the capacity that the
  routed wires leave, and nets longer than twice their estimate are to be routed again.
  Its SLVT share (29.1%) is over the limit.
- The row tile's output misses (-82.5 ps at SS) and its six M4 violations at
  register-file pins.
- Top run 44 (``make flow-chervil_xb-gds`` on this session's tile views, west pins in
  tile order): placement -826.9 ps, clock tree -930.1 ps, global route -830.1 ps (TNS
  -143.8 ns, hold -86.8 ps) with 22,054 overflow after ten rounds (M6 17,123, M4 2,210,
  M5 1,341). The setup misses are the column tile's own read-bus paths, which its timing
  view carries from its ``rd_data`` inputs. The run reached detailed routing at the end
  of the session; no top GDS, whole sign-off or flat timing on final databases.
