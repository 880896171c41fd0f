Run 39 routed, run 40: column tile to GDS, top egress stage in stripes
======================================================================

Column tile: detailed route and ECO stage (run 39)
--------------------------------------------------

Command: ``make flow-xb_col_tile-views`` in the project build, from run 39's global
route. The detailed route stage is ``route_limited.tcl`` with ``FLOW_ROUTE_ITERATIONS=3``;
the router counts its iterations from 0 and ``-droute_end_iter 3`` runs 0 to 3.

=========================  =======================================================
Step                       Router violations
=========================  =======================================================
Iterations 0, 1, 2         50,804, 18,268, 17,564 (as in the previous run, eight threads)
Iteration 3                1,030 (M2 shorts 128, M2 end-of-line keep-out 261)
ECO stage route            65,158, 10,075, 6,662, 1,300, 312, 91, ... 5, 0
=========================  =======================================================

Iteration 3 is where the router raises the cost of its markers; the route of the previous
session had been stopped at its start, wrongly taken as not converging. The route stage
took 110 minutes at eight threads (25.8 GB at its peak in the ECO stage).

ECO stage (``eco.tcl``, ``eco_apply.tcl``), timing on global-route parasitics after
extraction of the routed database, slow corner:

======================  ============  ==========  =========  =========
Step                    Setup WNS     TNS         Hold SS    Hold FF
======================  ============  ==========  =========  =========
Before                  -281.7 ps     -151.7 ns   +8.5 ps    -0.9 ps
After repair_timing     -83.1 ps      -25.6 ns    +8.5 ps    -0.9 ps
After hold repair       -83.1 ps      -25.6 ns    +8.5 ps    +0.4 ps
======================  ============  ==========  =========  =========

No Vt swap was made: the tile had 14,780 SLVT cells of 57,038 (25.9%) before the stage,
over its 24% swap limit. The repair raised the share to 16,220 of 57,773 (28.1%), over the
specification's 25%. 2,501 cells were new, resized or moved, and 5,605 nets were routed
again.

Final stage (``9_final.log``), extracted parasitics: slow setup -1,099.1 ps, TNS
-868.2 ns; fast setup -839.5 ps; hold +13.4 ps slow, +1.1 ps fast; area 7,411 um2 (54%
of the core with fill excluded). The worst path runs from ``rd_data[923]`` through its
port buffer and a BUFx16f trunk buffer (16 loads, 131.8 fF) into an AO32 of column 1's
select, with 1,309 ps at that gate's input pin: the wire delay of one trunk, which the
global-route estimate did not show. Its cause was not looked into.

Top: egress stage in port stripes (run 40, trial)
-------------------------------------------------

In run 38 the global placer pushed whole ports of the egress stage up to 3.8 stripes (30
um) west of their column's pins in no order (measured on run 38's placement: ports 2 to 6
had none of their 130 flops within their stripe). The stage and its port buffers take
about 1,100 um2, 86% of the strip's rows under the column tile. ``egress.tcl`` now packs
each port's 130 egress and spare flops over rows 1 to 36 of a stripe, ports west to east
from x = 107 um to the core's east edge, in pin order, with the port's pins below.

Trial in a separate build from the same synthesis, with the row tile's views of run 25
and the column tile's interim views of run 36, four threads:

===========================  ==============================  ==============================
Top                          Run 38                          Run 40
===========================  ==============================  ==============================
Placement WNS                +36.0 ps                        +22.8 ps
Clock tree WNS               -28.9 ps                        -8.6 ps, hold +5.4 ps
Global route WNS / TNS       -110.5 ps / -1.62 ns            -58.5 ps / -0.48 ns
Global route hold            -37.0 ps                        -41.1 ps
Overflow after ten rounds    37,139 (M6 21,732, M4 5,665)    22,131 (M6 16,907, M4 2,654)
===========================  ==============================  ==============================

The strip under the column tile went from about 14,000 overflow to 21 entries in the
congestion report. What is left lies at x 112 to 144 um from the south edge up to
y = 112 um, on M6 over row tile 2 (the row tiles' read buses and requests turning toward
the column tile's west edge, and the column tile's outputs to ports 0 to 3), and at the
notch corner (x 128 to 144, y 272 to 336 um). Detailed route of the trial
(``route_limited.tcl``, four threads, iterations 0 to 4 in about 2.5 hours): 18,134,
4,579, 3,731, 2,598 and 2,363 violations; it was stopped in iteration 5.

Not done
--------

The top's run on the column tile's final views (run 41) was started at the end of the
session and had not finished. The column tile's final slack, its SLVT share and the
whole sign-off run's findings are open.
