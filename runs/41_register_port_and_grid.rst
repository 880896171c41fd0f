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

The detailed route ran 64 minutes on twelve threads (11,368 violations after the first
pass, 1,938 after the second, 181 after the third) and stopped by itself with one: a
short on M6 between ``gnt_col[47]`` and the column tile's obstruction at (148.909, 86.416)
um. The final stage on the detailed route reads -150.2 ps at SS (TNS -12.46 ns) and
-36.1 ps of hold.

The whole sign-off (``signoff run signoff/chervil_xb.toml``) passes ir at 1.13% (VDD) and
1.15% (VSS), the figures of the trial above, and ``make check-ir`` on the final database
reads 0.42% and 0.38%. Its other results::

    PASS  lock, placement, size, grid, structure, design, equiv, parasitics, corners,
          power, macros, exceptions, sdc, bench, coverage, gatesim, rtl, lvs, mutants
    OPEN  slack        setup -149.9 ps at SS, egr_ready[4] into its egress clock gate's
                       enable; hold -7.1 (SS), -17.0 (TT), -35.9 ps (FF) at the ingress
                       registers; shift setup -2.85 ns from scan_en; shift hold -118 ps
                       on rst_n into the core synchroniser
    OPEN  electrical   149, 106 and 79 pins over the slew limit (wire12277/A 516.3 ps)
    OPEN  clocks       clock slew 63.5 ps at TT on 8 pins
    FAIL  routing      the one M6 short, with no pending row
    FAIL  ir           only on the pending row that had nothing left under it (removed)
    FAIL  crossings    the reset scheme in the shift mode (see below)
    FAIL  constrained  scan_en's cross-domain references had false paths, so those
                       crossings kept no bound

The shift mode's scan-enable paths miss by up to 2.85 ns because the top's ``scan_en`` net
is a chain of 16 repeaters in series that runs along the L (2.2 ns to the column tile's
pin alone). Placement's ``repair_design`` builds it for slew with the case analysis
lifted, and only the tiles split their enable leaves by place. The top needs an enable
tree that is built for delay, which the next run of the top will carry.

With ``scan_en`` no longer held by case analysis, the crossing search in the shift mode
sees ``test_mode`` pass the reset pins straight to the reset flops. Both top
configurations now give the reset pins a shift-mode entry of scheme other, and
``signoff run --only crossings`` on run 65 passes. The cross-domain references of
``scan_en`` now get a bound of one period instead of a false path, the clk one only where
scan insertion has given the register domain's flops a scan enable, and the bound to the
tiles' pins adds the top registers' mean clock arrival (4,697 ps at SS). ``signoff run
--only exceptions,constrained,sdc`` on run 65 and the early run on the top's synthesised
netlist pass with the committed SDC.
