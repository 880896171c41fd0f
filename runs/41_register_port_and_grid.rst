Run 65: register-port mend, timed scan enable and the top's grid
================================================================

Run 65 builds every level again on a new machine with an empty build folder
(``make -j3 flow-xb_row_tile-views flow-xb_col_tile-views FLOW_THREADS=4
FLOW_ROUTE_THREADS=8``, then ``make flow-chervil_xb-gds -o flow-xb_row_tile-views -o
flow-xb_col_tile-views FLOW_THREADS=4``). Three changes go in. The register bridge raises
``csr_ack`` only while ``csr_req`` is high, the shift mode times the scan-enable tree, and
the top's grid is redrawn for the sign-off drop analysis. The first changes only the top's
netlist, the second only the shift SDCs, so the tiles' stages are the same as before.

Tiles
-----

Both tiles repeated runs 56 and 60 stage for stage, at the same thread counts:

=============================  ==================================  ==================================
SS setup, ps (TNS ns), hold    row tile                            column tile
=============================  ==================================  ==================================
placement                      -23.8 (-0.28), -1.3                 -25.1 (-0.89), +0.9
clock tree                     -7.2 (-0.03), +6.8                  -49.4 (-6.63), +8.3
global route                   -32.3 (-0.10), +5.3                 -42.1 (-4.40), -7.2
detailed route                 3 violations                        0 violations
final                          -20.4 (-0.04), +0.1                 -90.8 (-18.77), +1.9
=============================  ==================================  ==================================

The row tile took 2 h 41 min to its views here (route about 1 h 5 min, the two ECO rounds
about 1 h), the column tile 2 h 0 min.

Scan enable in the shift mode
-----------------------------

Up to run 64 every shift SDC held ``scan_en`` at 1 by case analysis, so no path from it to
a scan flop's SE pin or a clock gate's test enable was timed in either mode. The shift
SDCs now give ``scan_en`` an input delay instead. Taken from the rising edge with 0 ps as
its minimum, the row tile's tree missed hold by 145 ps after its clock tree at row 2's
write-data flops, which sit behind a clock gate about 220 ps after the mean. The tester
therefore changes ``scan_en`` after the falling edge of the shift clock (0 to 3000 ps at
the top's pin, 0 to 4000 ps at a tile's pin, which leaves the top 1000 ps for its own
tree). The tiles' whole sign-off runs of run 65 time it::

    shift mode, worst scan_en path      row tile      column tile
    setup at SS                         +266 ps       +153 ps (a clock gate)
    setup at FF                         +568 ps       +515 ps

No ``scan_en`` path is among the worst hold paths of either tile. Both runs then failed
only the record among their passing checks, because the SDC change moved the figures
(row tile: 3 exceptions for 4, 32,305 timed endpoints for 26,212; column tile: 1 for 2,
13,677 for 11,404), and the figures were written again with ``--record`` runs of the
constrained and exceptions checks.

The top's grid
--------------

Run 64's whole sign-off failed ir at 5.29% (VDD) against 1.5% at row tile 0. OpenROAD's
``analyze_power_grid`` with each tile's power on its instance (125.8 mW a row tile) and
the net fed at the top's M7 pins reads the same figure on run 64's grid (5.30%). In that
analysis a tile's supply pin is fed at the middle of its shape only. Each row tile has 42
M5 supply pins per net, 0.12 um wide, whose middles lie 3.29, 73.22, 91.26, 94.32 and
112.35 um up the tile. On the worst pin, 65% of the drop was the M5 between its middle and
the nearest M6 pair, the rest M6 runs of up to 4.75 um to an M7 strap and the vias.

The offset of run 63 had also left 11 short pins of row tile 0 without a via and ran 23
of the channel's M5 stripes 0.106 um into row tile 1, which made ``make check-ir`` fail.
An offset of 3.334 um mends both (check-ir passes at 0.61%) but still reads 4.4% in the
drop analysis. The trials, on an interim floorplan of the top (VDD and VSS):

=========================================================  ==============  ==============
Top grid                                                   VDD             VSS
=========================================================  ==============  ==============
core M6 pairs, offset 3.334 um                             4.44%           4.50%
tile M6 pairs at 5.4 um, a pair 0.336 um off each middle   1.39%           1.93%
the same with 0.544 um pairs                               1.04%           1.78%
a pair 0.18 um to either side of each middle               1.39%           1.43%
the same with M7 at 5.4 um (committed)                     1.13%           1.15%
=========================================================  ==============  ==============

The committed grid gives the row tiles M6 pairs of their own, in the tile's coordinates,
which replace the core's M6 over them: pairs at 5.4 um clear of the tile's south-edge pins
and one pair 0.18 um to either side of each of the five middle rows. M7 runs at 5.4 um
instead of 10.8 um. ``make check-ir`` passes at 0.37% (VDD) and 0.32% (VSS).

Top
---

=============================  ======================  ======================
SS setup, ps (TNS ns), hold    run 64                  run 65
=============================  ======================  ======================
placement                      -248.1 (-0.60), -19.0   -111.7 (-0.42), -19.0
clock tree                     -187.4 (-21.25), +7.4   -186.7 (-20.72), +7.7
global route, first route      -279.8, -14.4           -243.9, -15.2
global route, stage's end      -96.4 (-2.96), -16.2    -135.9 (-6.13), -0.9
overflow after ten rounds      642 (M6 most)           833 (M6 670, M7 28)
=============================  ======================  ======================

The global route's slew repair found 133 violations and put 154 buffers on 131 nets. The
worst path at the stage's end ends at ``u_col_tile/col_stop[3]``. The extra M7 straps cost
no overflow on M7.
