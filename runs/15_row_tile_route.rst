Row tile: clock tree and first global route
===========================================

Run 18 rebuilt the row tile from synthesis after three changes: the credit limits
take k = 0 during reset (the four-state check had found ``crd_mask`` unknown for a
cycle), ``scan_en`` gets a buffer tree (run 13 reached routing with 5,594 loads on
one net, because the case analysis in the functional SDC hid them from
``repair_design``), and the scan chains end at the flop nearest their ``scan_out``
pins. Command: ``make flow-xb_row_tile-cts FLOW_BUILD=build/flow FLOW_THREADS=4
FLOW_ROUTE_THREADS=8``. Placement ends at -34.0 ps (run 13: -52.5 ps).

Clock tree
----------

The tree builder first put the sixteen register files on a tree of their own and
then, hung straight on the nearest leaf net, made that leaf some 80 ps slower than
the rest. Four trials on run 13's database decided the method:

=====  ==========================================  =========  ==========  =============
Trial  Register-file clock                         Skew ps    WNS ps      Hold ps
=====  ==========================================  =========  ==========  =============
a      on the nearest leaf net                     400        -87.4       -158.5
b      a BUFx4 of its own                          434                    
c      a BUFx12 of its own                         124        -70.9       +7.0
d      BUFx12, payload banks one level earlier     121        -67.3       +7.0
=====  ==========================================  =========  ==========  =============

Trials a and b were stopped before repair. Trial d is the flow's method: the payload
banks are clocked about 35 ps before the flops, because the read bus leaves only
110 ps at the tile pin after the banks' clock-to-output. On run 18's database the
tree gives (run 19)::

    worst slack max -22.8
    tns max -514.6
    worst slack min 7.6
    Design area 10308 um^2 54% utilization.

Hold repair added about 570 buffers. Utilisation rises by two points to 54%.

Global route
------------

On run 13's tree, global route ended after 80 congestion iterations with 401
overflow::

    M2              284750        180927           63.54%             2 /  0 / 10
    M3              671889        397965           59.23%             1 /  1 /  7
    M4              445738        146759           32.92%             2 /  0 / 378
    M5              517999        142459           27.50%             1 /  1 /  6
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in the bottom 30 um of the tile and is horizontal: read-bus,
bank read-data and request nets crossing the payload banks. The banks' obstructions
reach M4, so on M1 to M5 no horizontal layer crosses them, and the router also
blocks M5 over them because a wire there could not turn. With M6 visible to the
router the overflow fell from about 10,000 (three iterations) to 228, which confirmed
the cause. The router now sees the layer above the top at zero capacity, which frees
M5 over the banks, and the banks now stand on a 4.32 um strip over the south pins,
with a placement blockage, so that the pins' wires can run sideways to the channels.
That floorplan is run 22.

Run 22 builds that floorplan (``make flow-xb_row_tile-grt FLOW_BUILD=build/flow
FLOW_THREADS=4 FLOW_ROUTE_THREADS=8``). A hard blockage over the strip left 348 port
buffers of the pins under the banks without a legal site (DPL-0036), so the strip is
a soft blockage, which keeps the placer's logic out and lets the legaliser place those
buffers. Placement ends at -56.5 ps (TNS -2.62 ns, hold -1.1 ps, 52%, SLVT 19.3%) and
the clock tree at -42.8 ps (TNS -1.22 ns, hold +7.2 ps, 54%). The strip costs 22 ps
at placement against run 18, whose banks stood on the core's edge.

Global route now ends with no overflow on any layer::

    Total          1922185        741409           38.57%             0 /  0 /  0

With routed parasitics, before repair, setup reads -175.8 ps and hold -23.5 ps. The
repair that followed stopped twice inside ``repair_design``, which routes its own new
nets incrementally when parasitics come from the global route::

    [ERROR GRT-0183] Net net10594: heap underflow during 3D maze routing.

``repair_design`` now works on placement estimates, and the tile is routed again whole
before setup and hold repair.

The repaired and rerouted tile ends at -343.9 ps (TNS -9.73 ns, hold +4.0 ps, 54%),
with no overflow. The worst path is the read bus::

    63   87.9   53.7   41.4  475.5 v place7941/Y (BUFx6f_ASAP7_75t_SL)
     1   28.5  165.7  429.1  904.5 v _69435_/Y (AO22x2_ASAP7_75t_SL)
     1   10.5   28.6  137.1 1041.6 v output9559/Y (BUFx12f_ASAP7_75t_SL)
                            -343.9   slack (VIOLATED)

The bank-select mux of ``rd_data[89]`` stands at (24.6, 8.6) um, west of the strip,
while its port buffer and pin are at x = 57 um under row 1's banks. The soft blockage
pushed the read-bus muxes, which run 18 had placed beside their pins, out of the
strip to the nearest free rows, and each drives some 33 um of wire. The strip has to
admit the read-bus muxes (a partial density or a region for them), or the read-bus pins
have to stand beside the banks instead of under them. Detailed routing waits for that.
