# Chervil-XB

Chervil-XB is one plane of a 16-port shared-buffer crossbar fabric in ASAP7 at
850 MHz (period 1176 ps). Sixteen ingress links of 64-bit flits enter on the
west edge and each gets back a 16-bit credit mask. Four identical row tiles
keep every input row's flits in a pool of 256 entries, organised as sixteen
linked queues, one per output, in 64 SRAM macros. One column tile matches rows
to columns once per cycle and drives a 16x16 read crossbar into sixteen
valid/ready egress links on the south edge. The top sits on an L-shaped
outline around the chip's statistics block.

![Top placement, run 17](runs/chervil_xb_placement.png)

The pictures in runs/ are written by `make picture-LEVEL` (scripts/layout_picture.py) from the placed databases.

The design is specified in [doc/spec.rst](doc/spec.rst) and at its ports and
registers in [doc/interface.rst](doc/interface.rst). The design review is kept
in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), the model checking in
[doc/model_checking.rst](doc/model_checking.rst), and every run that decided
something in [runs/runs.rst](runs/runs.rst).

## Targets and results

Figures are from the runs named, on the committed RTL unless the run says
otherwise. Timing is setup slack at the slow corner (SS, 0.63 V, 100 C) with
scan flops, clock gates, 5% OCV and 35 ps of uncertainty, with parasitics
estimated from placement, on ideal clocks at placement and on the built tree after
it. Register-file figures
rest on the kit's typical-only macro views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform full load, 1-to-8-flit packets | at least 0.85 flits per column per cycle | 0.928 | bench run test=workload |
| Zero-load latency, worst flit of 1-, 2- and 8-flit packets | at most 13 cycles | 8 cycles | bench run test=zero_load |
| Restructured RTL against the reference model | flit for flit, cycle for cycle | equal in all 2,500 cycles of the workload and of the random-ready vectors | bench runs test=workload and test=pause_end |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `signoff run signoff/chervil_xb.toml --only mutants` |
| Murphi models (credit scheme, row pipeline) | no error | no error, 378,352 and 16,734 states | `make model`, [doc/model_checking.rst](doc/model_checking.rst) |
| Placed setup slack, row tile | no worse than -59 ps | -34.0 ps placed, -22.8 ps after the clock tree (hold +7.6 ps) | runs/15_row_tile_route.rst, runs 18 and 19 |
| Placed setup slack, column tile | no worse than -59 ps | -121.9 ps placed, -140.9 ps after the clock tree (open) | runs/14_col_tile_pause_flags.rst, run 21 |
| Placed setup slack, top | no worse than -59 ps | +2.0 ps (against the placed tiles' views of runs 16 and 13) | runs/12_top_placement.rst, run 17 |
| Utilisation at placement | 52% row tile, 50% column tile | 52%, 50% | runs 18 and 21 |
| Top channels | at most 12 um | 9.99 to 11.90 um, and 12.07 um at the west arm's north strip (open) | `scripts/check_channels.tcl` on run 17 |
| SLVT share of cells | at most 25% | row tile 19.4%, column tile 23.0%, top 1.7% | runs 18, 21 and 17 |
| Outline | L around the statistics block in the northeast quarter | notch of 137.2 x 213.0 um where the quarter is 137.2 x 257.7 um (open) | doc/spec.rst, Floorplan |
| Cells at synthesis | estimates 21,000 row tile, 23,000 column tile, 10,000 top | 54,577, 48,207, 8,960 | the synthesis of runs 13, 11 and 15 (runs/09_pool_depth.rst) |
| Coverage of the RTL | 90% of lines and branches | 100% and 100%, one unreachable case excluded | `signoff run signoff/chervil_xb.toml --only coverage` |
| Control outputs after reset, four-state | none unknown | none unknown | `make xcheck` |
| Global route overflow | none | row tile 0, column tile 0 (setup -343.9 and -656.1 ps after repair, open) | runs/15_row_tile_route.rst run 22, runs/16_col_tile_route.rst run 21 |
| Static IR drop, detailed routing, DRC, LVS, whole sign-off | as the specification states | not measured yet: no level is routed in detail | |


## Status

The RTL, the reference model, the testbench and the specification are
complete for the base revision. `signoff run --only lock,design,bench` passes at
every level, and mutants and coverage pass at the top. The project's own
stages now go on from placement through clock tree, global and detailed
routing, fill, GDS and the tiles' views, but no level has passed global route
yet: detailed routing, fill, GDS and the views have not run, no whole
`signoff run` has been made, and the design is not signed off.

Open, and listed in [signoff/pending](signoff/pending):

- The column tile is 122 ps short at placement and 141 ps after its clock tree.
  The worst paths go from the request inputs through about 21 levels of the
  match. A flatter match that removes five of those levels has passed the
  bench but has not been placed.
- The row tile's first global route overflowed over the payload banks, which no
  horizontal layer crosses. On a routing strip under the banks it routes with no
  overflow (run 22), but the strip pushed the read-bus muxes away from their
  pins and the tile reads -343.9 ps after global route and repair. The column
  tile routes globally with no overflow but reads -656.1 ps after repair.
- The top's clock tree is not yet balanced to the tiles' own insertion delays,
  and the top has not been placed on the routed tiles' views.
- The west arm's north strip came out 12.07 um wide on run 17. The strips are
  now 11.8 um, which leaves 11.94 um there once the top is placed again.
- The column tile is 0.72 of the row tile's height, so the L outline leaves the
  statistics block 213.0 um of the 257.7 um that its quarter needs (design
  review finding f). RTL freeze and the outline in the limits wait for the
  column tile.
- Flat timing and the own checks of clocks, utilisation and SLVT share have run
  only on placed or clock-tree databases, and the scan flush passes on the
  top's chains but not yet on a final tile netlist.
- The empty-queue floor (the ECO revision) is not started; the row tile carries
  its spare gates beside the credit-mask flops.


## Required tools

- `signoff` (1.6d or later), the project's sign-off command. Only its verdict
  SIGNOFF PASS at every level signs the design off.
- OpenROAD, OpenSTA and Yosys with its built-in slang front end, and
  OpenROAD-flow-scripts with the asap7 platform at `$FLOW_HOME`.
- Verilator 5 and Icarus Verilog, Python 3.11 (standard library only).
- rumur (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs (`.ci/run` installs what it needs and calls it): reference model self-test, `signoff run --only lock,design,bench` at every level with mutants and coverage at the top, the row tile's flow through global placement with the floorplan check, and `signoff run --early` on every level |
| `make model` | Murphi models of the credit scheme and of the row pipeline (outside CI, about 2 minutes) |
| `make vectors` | Regenerates the workload vectors in `tests/cases` from the reference model |
| `make flow-LEVEL` | Synthesis and the project's own stages to GDS of one level (`xb_row_tile`, `xb_col_tile`, `chervil_xb`); `make flow-LEVEL-STAGE` stops at a stage (see flow/README.rst) |
| `make flow-TILE-views`, `make flow-LEVEL-handoff` | A tile's abstract, Liberty for each corner and GDS for the top; the hand-off views of a level |
| `make flow-check` | Holds every placed level to its floorplan and scan targets |
| `make checks` | The project's own checks on every final database: SLVT share, utilisation, top channels, clock skew and insertion, flat timing (`make checks-bad` shows each failing on a bad input) |
| `make xcheck` | Four-state Icarus simulation: no control output unknown after reset |
| `make scan-flush` | Shifts a pattern through every scan chain of each level's netlist |
| `make signoff` | Every level from a clean checkout to GDS, the whole `signoff run` of each, and the checks above (hours, outside CI) |

`build/` holds every generated file. It may be a symbolic link to a larger
disk, and every result is rebuilt from the committed files.
