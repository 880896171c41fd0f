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
