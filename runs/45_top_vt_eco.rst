Run 71: the top's ECO stage by Vt swaps on run 70's route
=========================================================

Run 70 (runs/44_top_clock_branches.rst) routed the top of the register bridge's second
mend to one violation and left, against run 64's figures, more hold (-23.1 against -22.7
ps at FF), more slew pins (116 against 110 at SS), the tiles' clock pins up to 71.7 ps
early at SS, one short in the routing check, and more global route overflow (1,094
against 642). Its ECO stage, which put in delay cells, sized drivers up and inserted hold
buffers, stopped in its router. This record finds why, and runs an ECO stage that moves
only cells' Vt flavours and routes again only the nets of the route's violation.

Why the cells round did not route
---------------------------------

Read on the router's log of that round (``build/flow_b``) and on OpenROAD's detailed
router source (FlexDR): when any net of the database keeps a wire, the router's first
three iterations run in an incremental mode that routes only the nets without a wire and
holds every other wire as it stands. The round had destroyed the wires of 672 nets and
put 245 hold buffers, 85 larger drivers and 9 delay cells among cells locked in place,
on the rows under the route's wires; its first pass read 55,119 violations against the
route's one, on every layer from M2 to M7 (shorts 23,869, end-of-line keep-out 12,430,
cut spacing 11,468). A swap between the kit's L, R and SL flavours keeps every pin and
wire, so a round made of swaps leaves the router only the nets that it chooses to route
again.

The change
----------

``flow/chervil_xb/eco_fix.tcl`` has two modes. The chain's (``FLOW_ECO_MODE=vt``, the
default) does, on eco.tcl's extraction at SS and FF:

- eco.tcl's setup swaps to SLVT, as before;
- the tiles' clock by swaps on each tile's own branch (``balance_tile_clocks_by_vt`` in
  ``flow/chervil_xb/tile_clock.tcl``): a tile more than 15 ps, half the tile-to-tile
  budgets' skew, from its target at SS gets its branch cells one flavour slower (or
  faster) at a time until it is within 15 ps, taking the swap that moves it least of
  those that bring it within, since each picosecond that a row tile moves trades setup
  into the column tile against setup out of it;
- the driver of each pin over the slew limit at SS to SLVT, unless that leaves a hold
  miss through it worse than it was;
- the data cells of each hold miss at FF, worst first, one flavour slower, kept only
  while the setup slack through the cell stays 20 ps or more;
- new routes, on the rest of the route, for the nets of the detailed route's
  violations, guided over every layer in a window 8 um round the violation and 12 um
  west of it.

The cells mode (``FLOW_ECO_MODE=cells``) is the round of run 70 and stays outside the
chain. ``flow/Makefile.inc`` now gives the final stage the ECO stage's database
(``flow_eco_last_chervil_xb = 8_eco``). ``FLOW_ECO_TRIAL`` stops a trial before any wire
is touched. ``tile_clock_offset`` brings the timer's arrivals up to date before it reads
them, since the clock arrival helper reads the vertices' paths as they stand and a swap
had left them stale (the first trial's balance saw no swap move any tile); the clock
tree stage, which calls the same procedure once before it edits the tree, was not run
again with it.

Run 70's violation and its new route
------------------------------------

Read on run 70's final DEF: net6916 (``place6920`` in the channel west of the column tile
to the tile's ``req_single[151]`` on its north edge) came up M5 at x 148.332 um, just
west of the tile's edge (148.464 um), ran M6 east to x 149.392 um at y 88.208 um, 5.2 um
below the tile's northwest corner (93.444 um), inside the obstruction that the tile's
abstract puts over all of its M6, and climbed to M7 there. The ECO stage's route takes
it up M3 and M5 west of the tile to y 95 um and east over the tile's north edge on M2 and
M4.

Run 71
------

``make flow-chervil_xb-gds -o flow-chervil_xb-route`` on run 70's route, the ECO stage on
twelve threads:

=============================================  ======================  ======================
item, the ECO stage's own report               before                  after
=============================================  ======================  ======================
cells to SLVT for setup (eco.tcl)              --                      204
column tile, from the top registers' mean, SS  +16.2 ps                +16.2 ps (no swap)
row tiles 0, 1, 2, 3                           -23.1, -39.8, -43.0,    -14.7, -12.4, -11.6,
                                               -71.2 ps                -17.8 ps (1, 4, 3 and
                                                                       7 swaps)
pins over the slew limit at SS                 112                     102 (63 drivers to SLVT,
                                                                       49 pins behind gates,
                                                                       clock or SLVT drivers)
hold at FF                                     -22.2 ps                -20.2 ps (119 cells one
                                                                       flavour slower)
setup at SS                                    -116.9 ps               -113.5 ps
=============================================  ======================  ======================

Row tile 3's branch ends with all five of its cells at RVT, 17.8 ps before the mean. Its
router first stopped in pin access with DRT-1231 on the SE pin of
``u_egress.g_port[1].out_data[12]``; the stage took that net's wire
(``scan_enable_net_78``) as well and ran it again. The second try read 52 violations
after its first pass, then 18, 19, 3, 3 and 1, and none after the sixteenth iteration,
in 16.5 minutes. A first run of the stage had reached the same end and then stopped
writing its marker file: the router's call through ``tee`` passed the file's path
unsubstituted (ODB-0269); the call is now built as a list, and the stage was run again.
The final stage reads -113.5 ps at SS (TNS -3.94 ns) and -20.2 ps of hold at FF, 19,252
cells.

Sign-off
--------

``signoff run signoff/chervil_xb.toml --record -j 7`` and, after ``make
flow-chervil_xb_eco-gds``, the same for ``signoff/chervil_xb_eco.toml``, side by side:

=============================  ======================  ======================  ======================
item                           run 64                  run 70                  run 71
=============================  ======================  ======================  ======================
setup at SS                    -138.1 ps               -116.9 ps               -113.5 ps (123 endpoints,
                                                                               3.94 ns), row tile 0's
                                                                               req_single[6] into the
                                                                               column tile
hold at FF                     -22.7 ps                -23.1 ps                -21.2 ps (108 endpoints,
                                                                               1.21 ns), ing_data[0]
hold at TT                     --                      -1.6 ps                 -1.7 ps (1 endpoint)
pins over the slew limit       110                     116 (86 TT, 71 FF)      102 (82 TT, 67 FF)
at SS
clock slew at TT               61.2 ps (fail)          72.7 ps on 18 pins      72.7 ps on 18 pins
                                                       (fail)                  (fail)
routing                        clean                   1 short (M6, against    passes
                                                       the column tile's
                                                       abstract)
lvs, drc                       pass                    pass                    pass
ir                             fails, 5.29%            passes                  passes
global route overflow          642                     1,094                   1,094 (run 70's route)
=============================  ======================  ======================  ======================

Both runs ended SIGNOFF OPEN with 24 checks passing (routing, lvs, drc, ir, equiv,
gatesim, mutants, crossings and constrained among them); open: slack, electrical,
clocks, goals, and levels through the tiles' own open items, and for the ECO top its
frozen check, which sign-off 1.6d still stops with "frozen.start is the final layout
itself". The shift mode meets setup at every corner and hold at SS; its hold at TT reads
-2.7 ps on scan_in[20] and at FF the functional mode's ingress misses. The ECO top,
which times the row tiles with the ECO row tile's views, reads -121.8 ps of setup at SS
(the column tile's gnt_col[3] into row tile 0; run 70: -138.9 ps) and the base top's
hold and slew. The record (runs/signoff.csv) was written by both runs.

Checks
------

``make checks`` on run 71's final database, the flat timing on this run's sign-off
netlists and parasitics with run 65's tiles:

- SLVT 8.0% of the top's cells; the top's registers within 47.3 ps of their mean at SS;
  channels and ir (0.41% and 0.38%) pass, as do the tiles' own checks.
- Top clock: the tiles at -17.8 (row tile 3), -11.7, -12.5, -14.9 (row tiles 2, 1, 0)
  and +16.0 ps (column tile) from the top registers' mean at SS, which passes; at FF
  -39.3, -30.4, -32.3, -18.8 and +14.6 ps, where row tiles 1 to 3 miss the 30 ps bar.
  The stage balances at SS alone; from SS to FF the row tiles at the end of the long
  branches lose about 20 ps against the top's registers, and row tile 3's branch has
  every cell at RVT.
- Flat timing: slow setup -186.5 ps (row tile 0's req_single into the match; the
  column tile's grants into row tile 1 -167.4 ps), slow hold -7.7 ps at the ingress
  registers, fast hold -44.3 ps at the ingress registers, -11.7 ps into an egress spare
  register and -8.2 ps from row tile 1's statistics data into the register bridge; the
  tiles' mean insertions 38.2 ps apart at SS and 55.8 ps at FF (run 70: -216.8 ps,
  -30.1 ps, -53.9 ps, 91.4 and 73.6 ps).

Global route overflow
---------------------

The ECO stage keeps run 70's global and detailed route, so the overflow stays 1,094.
The first global route of run 70's clock tree, run again alone (``grt.tcl`` stopped after
``global_route``, 4 threads), gives the same layer table (M6 989, M4 45, M2 37, M7 18, M5
5) and a congestion report of 99 overflow in 89 gcells, all horizontal, summed over 20
um squares 47 and 27 in the strip under the column tile (x 140 to 180 um, y 0 to 20 um),
13 at its northwest corner and 12 further east in the strip. The report counts a gcell's
horizontal layers together, so most of the 989 on M6 lies in gcells whose M2 and M4
still have room: the router's layer assignment, not the tracks of the strip. Lowering
it needs a new global and detailed route of the top, which this run does not make.

Tried and not kept
------------------

- The tiles balanced at SS and FF together, in a trial of the stage on run 70's route
  that stopped before routing (``FLOW_ECO_TRIAL``): each step took the swap, on a tile's
  branch or on the four cells of the trunk that feeds only the tiles
  (``clkbuf_trunk_14``, ``clkbuf_trunk_13``, ``clkbuf_trunk_12``,
  ``clkbuf_delay_224``), that lowered most the worst distance of any tile from its
  target at either corner. After 14 swaps it could go no lower than 23.6 ps: row tiles
  0 to 3 at +18.7, +11.6, +8.4 and +17.8 ps at SS and -3.8, -20.3, -21.2 and -23.6 ps
  at FF, and the column tile at +36.6 ps at SS, past the 30 ps bar. An RVT swap slows a
  buffer more at SS than at FF, so each swap that brings a row tile nearer at FF takes
  it further at SS. On the stage's estimate it left setup at -125.0 ps against run
  71's -113.5 ps. The stage balances at SS, as committed.
- The clock slew at TT: on run 71's final database at TT, the leaf buffer of the ten
  ingress registers beside row tile 3 (``clkbuf_4_14__f_clknet_trunk_60``, BUFx12 LVT)
  gives 72.7 ps at its farthest register; as BUFx12 SLVT 71.5 ps, BUFx16f SLVT 69.9 ps
  and BUFx24 SLVT 68.9 ps. The slew is the leaf's 65 um of wire, which a swap cannot
  mend; it needs the leaf split, with new cells and routes.
- A per-layer map of the first global route's overflow: ``gui::dump_heatmap`` of the
  routing congestion map, after ``gui::set_heatmap Routing rebuild``, stops with
  GUI-0072 ("not populated with data") in a session without the GUI, so where on M6 the
  989 lie was not read; the statement above rests on the layer table against the
  congestion report.
