Column tile: first global route
===============================

Run 21's clock tree (-140.9 ps) went on to global route with the stage as it stood
then (repair on routed parasitics with incremental reroutes; the stage command from
``make flow-xb_col_tile-grt FLOW_BUILD=build/flow FLOW_THREADS=4
FLOW_ROUTE_THREADS=8``). The router needed about 30 congestion iterations and ended
with no overflow on M2 to M6::

    M2              240490        191161           79.49%             0 /  0 /  0
    M4              378829        292876           77.31%             0 /  0 /  0
    Total          1860814       1197083           64.33%             0 /  0 /  0

M2 and M4 carry most of the horizontal demand, at 79% and 77% of their derated tracks,
and the total wire is 833 mm. With routed parasitics, before repair, setup read
-466.0 ps and hold -33.5 ps. After repair and the incremental reroutes it reads::

    worst slack max -656.1
    tns max -345156.7
    worst slack min 3.7
    Design area 7317 um^2 53% utilization.

The stage then stopped in its report section, after writing ``7_grt.odb``, with
``invalid command name "7_grt_hold.rpt"``, so its stamp was not written. The cause was
not found; the row tile's run of the same section (run 22) wrote its reports. The worst path
runs from ``req_start[37]`` through an OR4x1 that takes 338 ps to drive a 50 fF net
behind a BUFx10, and then through a string of twelve single-fanout BUFx6f
``rebuffer`` cells of 15 ps each that setup repair left on the path. The report also
lists 1,299 slew, capacitance or fanout violations. Repair on routed parasitics makes
the match worse rather than better, so the column tile is not routed further until
its logic depth (run 23) and the repair settings are settled.
