Column tile with registered pause outcomes
==========================================

At run 16's global placement the match filled a band of about 115 x 38 um across the
north of the tile rather than a compact block. Its register-to-register path went
from the accept register through the column buffer's pause logic and back into the
match, arriving at 375 ps. The worst output, ``scan_out[1]``, came from a chain-end
flop in the southeast corner driving 20.6 fF, and the ``gnt`` and ``col`` outputs
passed through flop, inverter, buffers and the port buffer.

Run 20 changes three things. The column buffer registers the four pause outcomes a
cycle ahead (stop or go, with and without a read issued in the cycle), and the match
picks one with ``issued`` and then ``col_stop``. The grant and column output registers
hold the inverse, so that the scan flop's QN drives each pin without an inverter. The
scan ports sit on the east edge at the height of each chain's band, and the flop
nearest ``scan_out`` ends its chain. After repair a step returns the SLVT cells with
the most slack to LVT until 23% of the cells are SLVT (``slvt_share`` in the tile's
settings). The bench and the column unit bench pass unchanged, with the same figures.

A placement region for the match was tried at global placement and dropped. The
timing-driven placer keeps its buffers, which join no group, so they were placed
outside a 62.7 um square region and one of them took 140 ps to drive 15.8 fF; worst
slack was -626 ps. The scan swap now keeps each flop's group, so the region can be
tried again once the buffers can follow it.

The netlist was built at two threads in a copy of the tree and ``flow/scripts/place.tcl``
then ran at four, so a rebuild at ``FLOW_THREADS=4`` places differently. The log
ends with::

    worst slack max -218.2
    tns max -120694.3
    worst slack min 14.0
    Design area 6871 um^2 50% utilization.
    SLVT cells 13044 of 56717

=============================  ==========  ==========
Worst slack (ps)               Run 16      Run 20
=============================  ==========  ==========
``col_stop``                   -144.7      -218.2
``req_start``                  -127.2      -169.8
``req_single``                 -110.6      -159.3
``req_behind``                 -95.9       -136.4
``end_next``                   -104.1      -148.6
register to register           -78.8       -66.7
``gnt_valid`` / ``gnt_col``    -82.3       -53.8
``col_valid`` / ``col_data``   -61.5       -44.4
``scan_out``                   -103.9      -3.4
TNS (ns)                       -80.4       -120.7
SLVT share                     32.2%       23.0%
=============================  ==========  ==========

Synthesis gives 47,852 cells (run 16's netlist 48,207). The floorplan check passes at
50.2%. Outputs, register paths and the SLVT share now meet their targets, but the match
inputs lose about 260 ps to placement. The ``col_stop`` input alone spends 92 ps
driving 28.4 fF and passes nine buffers.

``col_stop`` is not in the plan's budget table and had been given the 400 ps of a
tile-to-tile input. It starts at an egress flop right below the tile with no logic
after it, so its budget is now 250 ps (100 at the flop, 120 of wire, 30 of skew; see
the specification, Timing budgets between levels). The request inputs keep the plan's
400 ps. Fanout trees for the late inputs and a region that holds the placer's
buffers are the next steps.

Run 21 places the committed RTL with that budget, built by the flow itself
(``make flow-xb_col_tile-cts FLOW_BUILD=build/flow FLOW_THREADS=4
FLOW_ROUTE_THREADS=8``)::

    worst slack max -121.9
    tns max -46226.9
    worst slack min 13.8
    Design area 6834 um^2 50% utilization.
    SLVT cells 12948 of 56296

All 20 reported paths now start at ``req_start`` or ``req_single`` and end at the
grant registers after about 21 cell levels, with little wire delay: the match's
depth is the limit, not placement. The clock tree ends at -140.9 ps, TNS -58.9 ns,
hold +6.3 ps and 52% utilisation. A match whose grant and accept pickers are flat
AND-OR terms against a priority order decoded from the pointers, with one 17-way end
select a row, takes the worst request path from 21 to 16 levels (+50.7 to
+115.5 ps with ideal wires at synthesis) for about 5,100 more cells. It matches the
old match in every cycle on random inputs and passes the bench, and has not been
placed with repair.

Run 23 places that flatter match (commit 29571f2, branch ``wip/match-flat``, with
``make flow-xb_col_tile-place FLOW_THREADS=4`` in its own checkout)::

    worst slack max -103.6
    tns max -37027.4
    worst slack min 14.7
    Design area 7449 um^2 54% utilization.
    SLVT cells 14303 of 62190

Slack improves by 18 ps and TNS by 9 ns against run 21, but the tile grows by 615 um2
and ends four points over its 50% target, outside the floorplan check's three. The
flatter pickers alone do not reach -59 ps, so the match stays on the main line as in
run 21 until a form is found that gains more for less area.
