Runs 61 and 62: the top routed on the new outline
=================================================

Runs 58 to 59a (runs/38_top_routing_trials.rst) left the top's global route with 5,060 to
27,381 overflow, most of it on M6, and found that the router gives M6 over a row tile 3
or 4 tracks a gcell where the layer has 8. These runs find the cause, route the top in
detail for the first time on the new outline, and build it on the final tile views.

Cause: M6 is a transition layer to the global router
----------------------------------------------------

OpenROAD's global router (``GlobalRouter::adjustTransitionLayers``) takes every layer
whose default via is wider than 0.8 of its track pitch as a transition layer, and halves
its capacity in every gcell above a macro's obstruction on the layer below, to leave room
for the fat vias there. M6 is such a layer in ASAP7, and the row tile's abstract (written
with ``write_abstract_lef -bloat_occupied_layers``) obstructs all of M5. Over a row tile
nothing goes down from M6 to M5 except the top's power vias, and the detailed router has
all of M6's tracks, so the halving has no use there; but M6 is the only horizontal layer
over the row tiles, and every bus between the west arm and the east half crosses them on
it.

We checked this on run 59a's clock tree (``6_cts.odb``, written out as DEF) with the same
routing without rounds, once on the tile's abstract and once on a copy without its M5
obstruction, M5 then blocked over each tile by the top (``odb::dbObstruction_create``)
except a band of 0.6 um along the edges where the pins are::

    abstract as written    M6  1369976 tracks  total overflow 40256
    without M5 obstruction M6  2643007 tracks  total overflow 19786

Two other ways did not serve: ``odb::dbBox_destroy`` leaves a master's obstruction in
place (11 boxes before and after), and the CUGR router (``global_route -use_cugr``) left
7,314 nets with overflow and routed on M8, which the top may not use. A negative layer
adjustment would double M6 in the channels too, and a negative region adjustment reached
FastRoute's edge capacities as wrapped integers (M6 at 184,102,379 tracks).

Fix (commit d362d79): the top's global route stage reads a copy of the row tile's
abstract named ``xb_row_tile_grt``, without the M5 obstruction, and a copy of its timing
views under that name; it swaps the four row tiles to the copy, blocks M5 over each tile
with the 0.6 um band left free, routes, and swaps the tiles back before it writes the
database, so that the guides stand and every later stage sees the tile as it is. The swap
comes before any parasitics are estimated (commit 2f61dc5): a swap after that left the
nets of the tile pins invalid, and repair_timing stopped with EST-0104. The top's detailed
route now runs until the router stops by itself (``route.tcl``; it stopped after
iteration 3 up to run 44).

Run 61: the top routed in detail
--------------------------------

Run 61 built the top at commit d362d79 on the same tile views as run 59a (row tile run
56, column tile run 57a). Global and detailed placement came out the same as run 59a's,
so the clock tree stage was up to date, and only the global route changed::

    M6             2643379        340828           12.89%             4 /  0 / 802
    Total          7811236       1293421           16.56%             7 /  3 / 896
    [INFO GRT-0018] Total wirelength: 789090 um

Overflow fell from 6,994 to 896 and the wire from 858,125 to 789,090 um. What is left
lies in the south strip east of row tile 2 (x 140 to 180 um, 65 of 76 gcells in the
congestion report) and over the top of row tile 3 next to the column tile. Setup at global
route read -232.9 ps (TNS -5.53 ns) against -180.9 ps, and hold -29.6 ps against -88.6 ps.
The worst path now is a grant of the column tile into row tile 2 (``gnt_col[42]``): the
column tile's pin drives 67.3 fF of wire to one BUFx16f, 485 ps in all. Row tile 2's
pins face the south strip, and the chains of repeaters that the clock tree stage places
in the channels serve row tiles 0 and 1 only.

The detailed route (eight threads) ran until the router stopped by itself, after 17
iterations and 57 minutes, with 29 violations left (7,861 after iteration 0, then 1,361,
892, 221, 169 and so on down to 30 to 40 from iteration 11). It is the first detailed
route of the top on the new outline; run 44 on the base revision stopped after iteration
3 with 3,285. The final stage on that route read -192.4 ps of setup at SS (TNS -9.82 ns)
and -32.7 ps of hold, 18,687 cells, 6.5% of them SLVT.

Run 61's whole sign-off (``signoff run signoff/chervil_xb.toml`` in run 61's own build,
so without the lock, and without the tiles' own runs, which ``levels`` needs) passed 20
checks, ir among them: signoff 1.6d no longer puts a tile's power on one node, and it
notes that nothing fails under the pending row ``chervil_xb:ir``. The open ones::

    OPEN  slack        setup -192.4 ps at SS (u_col_tile/gnt_col[42] to u_row_tile2/gnt_col[10],
                       194 of 10,109 endpoints); hold -14.4 ps (SS) to -32.1 ps (FF) at
                       ing_data[881] in func, -57 ps at rst_n's synchroniser in shift
    OPEN  electrical   167, 119 and 104 pins over the slew limit at SS, TT and FF,
                       wire12821/A the worst at 797.5 ps
    OPEN  clocks       clock slew 101.0 ps at TT on 40 of 3,445 clock pins (at most 60)
    OPEN  routing      29 markers: VSS against read buses on M5 and M6 at y = 11.7 um
    OPEN  lvs          17 shorts, all VSS to read-bus and request nets at y = 11.7 um
    OPEN  drc          10 markers (M5.AUX.3 8, M5.S.1 2) at y = 11.7 um
    OPEN  goals        die_area_um2 (listed)
    FAIL  levels, record

Every routing, lvs and drc marker sits at y = 11.7 um, right under row tile 2's south
edge (y = 11.808 um), where its read-bus and request pins stand on M5. The top's grid
had a VSS strap on M6 at y = 11.709 to 11.997 um over that pin row, and the channel's M5
stripes ended right under it (38.58 to 38.7 um, 43.98 to 44.1 um and so on), so a pin
above a stripe could neither go down on M5 nor up to M6. Run 44's 94 shorts and 565 DRC
markers are down to 17 and 10.

Repair at global route
----------------------

The top had no repair after its clock tree: its global route stage only routed, and its
ECO stage has not been used since run 44. The stage now repairs setup (keeping the
repeaters and cloning no gates, as the clock tree stage does) and hold on the global
route's parasitics and routes the changed nets incrementally, with the tiles still seen
through their copies. On a copy of run 59a's clock tree, with run 61's route:

=============================  ==========  ==========
Top, run 59a's tree            setup ps    hold ps
=============================  ==========  ==========
after the first route          -232.9      -29.6
after setup repair             -185.1
after the incremental route    -329.9      +1.1
=============================  ==========  ==========

Setup repair sized 158 cells (103 of them Vt swaps) and added 9 buffers, and took the
TNS from -5.53 to -0.81 ns, but after the incremental route of the changed nets the worst
path read -329.9 ps (TNS -5.12 ns): a grant from the column tile into row tile 2 through
one BUFx3 and 75.8 fF on the column tile's pin. Hold repair left +1.1 ps. Two tries stopped
first, each on its own cause: EST-0104 ("inconsistent parasitics state") while the tiles
were swapped after the first estimate of parasitics, and GRT-0232 in the incremental
route, since ``global_route`` sets ``allow_congestion`` anew on every call, so each
incremental call now carries ``-allow_congestion``.

Run 62: the top on the final tile views
---------------------------------------

Run 62 (commit 2f61dc5) builds the top in the main build on the views of row tile run
56 and column tile run 60, from synthesis (``make flow-chervil_xb-gds -o
flow-xb_row_tile-views -o flow-xb_col_tile-views FLOW_THREADS=4 FLOW_ROUTE_THREADS=8``).

The clock tree put every tile within 12 ps of the top's registers' mean::

    slow top registers' mean  682.4 ps, spread  48.4 ps
    slow u_col_tile      690.1 ps,   +7.7 ps from the top
    slow u_row_tile0     692.1 ps,   +9.6 ps from the top
    slow u_row_tile1     676.2 ps,   -6.2 ps from the top
    slow u_row_tile2     686.8 ps,   +4.3 ps from the top
    slow u_row_tile3     690.1 ps,   +7.7 ps from the top
    fast top registers' mean  448.7 ps, spread  51.0 ps
    fast u_row_tile1     439.9 ps,   -8.8 ps from the top
    fast u_row_tile3     460.6 ps,  +11.9 ps from the top

Its hold repair inserted 2,815 buffers on placement parasitics. The global route left 919
overflow after ten rounds (789,360 um of wire) and read -244.8 ps and -18.8 ps of hold;
repair took setup to -194.6 ps before the incremental route, and the stage ended at
-149.7 ps (TNS -7.82 ns) with -15.8 ps of hold. The worst setup paths now start at
``egr_ready`` (ports 9 and 10) and the worst hold path at an egress spare flop.

Its detailed route had come down to about 48 violations after about 20 iterations when
the machine stopped; it did not finish, and no routed database of run 62 was written.

Run 63: the grid's M6 pairs off the pin rows
--------------------------------------------

The top's M6 stripes now start 2.954 um into their 5.4 um pitch (from 0.513 um), so that
each VDD/VSS pair lies 3.35 um into the pitch counted from the grid's origin, clear of the
four tiles' south-edge pin rows (at 1.008, 0.744, 4.536 and 2.664 um into the pitch).
Run 63 built the top with this grid on the same views as run 62 (in a worktree of its
own): the global route left 539 overflow (run 62: 919), and after repair the stage read -156.0 ps at SS and
-2.6 ps of hold. Its detailed route was starting when the machine stopped; no routed
database of run 63 was written.

Run 64: every level again from an empty build folder
----------------------------------------------------

Run 64 builds every level on a new machine, with build/ empty, from commit 598b158 on
(``make -j3 flow-xb_row_tile-views flow-xb_col_tile-views flow-chervil_xb-synth
FLOW_THREADS=4 FLOW_ROUTE_THREADS=8``, then the top). The tiles came out as before, stage
for stage:

=============================  ==================================  ==================================
SS setup, ps (TNS ns), hold    row tile (run 56)                   column tile (run 60)
=============================  ==================================  ==================================
placement                      -23.8 (-0.28), -1.3                 -25.1 (-0.89), +0.9
clock tree                     -7.2 (-0.03), +6.8                  -49.4 (-6.63), +8.3
global route                   -32.3 (-0.10), +5.3                 -42.1 (-4.40), -7.2
detailed route                 3 violations                        0 violations
final                          -20.4 (-0.04), +0.1                 -90.8 (-18.77), +1.9
=============================  ==================================  ==================================

The views carry the same clock insertions (column tile 203.8, 155.7 and 127.7 ps at SS,
TT and FF). The column tile's whole sign-off (``signoff run signoff/xb_col_tile.toml``)
passes 25 checks, the record among them, and is open on slack (-92.2 ps at SS, outputs
-23.7 ps) and electrical (13 pins at SS, ten of them loads of ``issued[9]`` at up to
593.5 ps), as in run 60.

The row tile took 4 h 14 min to its views (its two ECO rounds 1 h 52 min of it, their
detailed routes up to 50 rounds on guides), and the column tile 2 h 45 min, its detailed
route 1 h 40 min on six threads.

The top of run 64 (commit 1a0e869; the grid of run 63; routing stages on twelve threads)
placed at -248.1 ps at SS (-230.7 ps before repair, hold -19.0 ps). Its clock tree put
every tile within 12.1 ps of the top's registers' mean (slow mean 682.9 ps, spread 20.5
ps; fast mean 448.8 ps, spread 26.0 ps) and read -187.4 ps (TNS -21.25 ns) with +7.4 ps of
hold after 2,746 hold buffers. The first global route left 642 overflow with 794,450 um of
wire, and read -279.8 ps and -14.4 ps of hold.

Its worst path at global route ran from the column tile's ``gnt_col[40]``, whose pin
drives 82.7 fF (352 ps), through one BUFx3 whose wire to row tile 2 took 696 ps, and the
stage's drive report listed 34 pins over the slew limit, that buffer's input at 1,471 ps.
Setup repair sizes and swaps thresholds but does not buffer such a wire, so the stage now
runs ``repair_design`` (slew and capacitance, margins of 20% and 10%) on the global route's
parasitics ahead of setup and hold repair. Both stages ran on the same clock tree, beside
each other:

====================================  =====================  =====================
Top run 64, global route              without repair_design  with repair_design
====================================  =====================  =====================
after the first route                 -279.8 ps, -14.4 ps    -279.8 ps, -14.4 ps
after repair_design                   (none)                 -121.4 ps
stage's end, setup (TNS)              -433.1 ps (-5.20 ns)   -96.4 ps (-2.96 ns)
stage's end, hold                     -24.3 ps               -16.2 ps
pins over the slew limit              34                     3
====================================  =====================  =====================

``repair_design`` found 126 slew violations and put 149 buffers on 125 nets. The stage
with it is the one committed (the run without it ran from a worktree of the previous
commit on a copy of the clock tree).

Run 64's detailed route converged by itself to no violation (10,228 after the first
pass, 1,777 after the second, 25 for a long stretch, 0 at the end; 66 minutes on twelve
threads), where run 61 left 29 under row tile 2's pins. The final stage, on the detailed
route, reads -138.1 ps at SS (TNS -9.12 ns) and -22.7 ps of hold; 19,456 cells, 1,347 of
them SLVT (6.9%).

Its whole sign-off (``signoff run signoff/chervil_xb.toml``), in the order the checks
ended::

    PASS  lock, placement, grid, size, structure, macros, design, equiv, parasitics,
          crossings, corners, bench, coverage, gatesim, power, constrained, exceptions,
          rtl, sdc, mutants
    OPEN  electrical   110, 78 and 59 pins over the 320 ps slew limit at SS, TT and FF,
                       wire11874/A the worst at 469.9 ps (run 61: 167 pins, 797.5 ps)
    OPEN  slack        setup -138.1 ps at SS, u_col_tile/gnt_col[10] into
                       u_row_tile0 (212 of 10,109 endpoints); hold -4.3 ps (SS),
                       -14.6 ps (TT), -22.7 ps (FF) into an ingress scan input, and
                       -91 to -97 ps on rst_n in shift
    OPEN  clocks       clock slew 61.2 ps at TT on 6 of 3,445 pins (run 61: 101.0 ps
                       on 40)
    FAIL  routing      no routing marker; fails only on the pending row that no longer
                       had anything under it (removed)
    FAIL  lvs          no short; fails only on its stale pending row (removed)
    FAIL  ir           5.29% VDD and 5.06% VSS at u_row_tile0 (86.06, 469.32 um)
                       against 1.5%, with no pending row (run 61 passed)
    FAIL  drc          no marker on the 336 windows drawn of 1,680; fails only on its
                       stale pending row (removed)
    OPEN  levels       both tiles' own runs are OPEN
    OPEN  goals        die area 162,142 um2 against 141,264
    FAIL  record       the top's figures in runs/signoff.csv were run 44's (written
                       again since by a --record run of bench, size, placement,
                       slack, routing, power and constrained)
    SIGNOFF FAIL chervil_xb (not signed off): 20 passed; failed: routing, ir, drc,
          lvs, record; open: slack, clocks, electrical, levels, goals

The ir miss is new with the grid of run 63: the project's own check of the top's grid
(``make check-ir``) on run 64 finds 11 of row tile 0's 42 M5 supply pin shapes of each
net, the short ones 1.07 to 5.51 um above the tile's south edge, no longer reached by a
via from the top's M6, and it fails itself on 23 of the top's M5 supply wires that end up
to 0.106 um inside row tile 1's north edge, where an M6 pair now lies on that edge
(first VSS 135.780 386.750 135.900 395.843 um). The offset that keeps the M6 pairs off
the south-edge pin rows was chosen for those rows alone; one that also reaches every
tile's supply pins and keeps off the tiles' north edges has not been tried.

``make checks`` on run 64's final databases (stopped by a 15-minute limit while flat
timing ran, so flat timing has no result): SLVT, utilisation and clock checks pass at both
tiles (row tile 24.2% SLVT, 53.8% of the core; column tile 23.0%, 50.5%), the top's SLVT
(6.9%), register clocks and channels (9.90 to 11.92 um, and a 1.69 um sliver between row
tiles 1 and 3) pass; the top's grid check (ir) fails as above, and the tiles' clock pins
plus their own insertion sit from -37.2 ps (row tile 3) to +56.2 ps (column tile) from
the top's registers at SS and -28.0 to +49.1 ps at FF, against 30 ps, where the clock
tree stage had them within 12.1 ps on placement parasitics.
