Run 25 with a routed ECO: row tile slew and output setup
=========================================================

The ECO stage of run 25 swapped Vt only, which left the row tile 61.4 ps short at its
outputs at SS, with 22 slew misses at SS and 43 at FF. The stage now also repairs on the
routed database and routes what it changed. Run 25's routed database was taken through the
new stage, the final stage, the GDS and the views with ``make flow-xb_row_tile-views``
(eight threads from the clock tree on), then through the whole sign-off.

Cause of the earlier failure
----------------------------

A routed ECO of run 24 (extraction, repair and ``detailed_route`` in one session) reported
859,553 violations at 30% of its first pass. It had the incremental global route and
destroyed the wires of the changed nets, so the recipe itself was complete. Extraction
rewrites the wires that it reads, and the first ECO stage that wrote its database after
extraction lost three M2 shapes in the GDS, so we take the router to have started from
wires that were no longer its own. This was not isolated by a separate test. The same
recipe with the SPEF read from another session starts at 3,048 violations.

The ECO stage also read the output paths about 10 ps better than the final stage,
because it read the SDC before any parasitics and the SDC's mean clock arrival then
referred to another register. It now reads the SPEF before and after the SDC and agrees
with the final stage (-61.4 ps before repair).

Stage
-----

``eco.tcl`` extracts, writes the SPEF and picks the Vt swaps as before (324 cells to
SLVT). ``eco_apply.tcl`` then works in a session of its own that never extracts:

- the swaps, and the SPEF for both corners,
- every placed cell locked and the incremental global route started, with placement
  estimates for the nets that change (global routes built from the database's guides
  missed pins, ``RSZ-0074``),
- ``repair_design`` with 20 ps of slew margin and the scan-enable case lifted,
- every cell of a failing output path that detours more than 10 um moved to the middle
  of its driver and load (four cells, among them two read-bus bank selects 25 um west of
  both the register-file pin and the port buffer),
- ``repair_timing`` for setup with a 10 ps margin, hold repair only if hold fails,
- detailed placement of the new and resized cells only, the wires of their nets and of
  the route stage's violations destroyed, and an incremental global and detailed route.

::

    [INFO RSZ-0038] Inserted 61 buffers in 56 nets.
    eco: 6 cells moved, 16 nets estimated
      slow setup worst slack -44.4
    [INFO RSZ-0040] Inserted 78 buffers.
    [INFO RSZ-0051] Resized 206 instances: 144 up, 0 up match, 0 down, 62 VT
    eco: 310 new, resized or moved cells (97 moved)
    eco: 626 nets to route again
    [INFO DRT-0199]   Number of violations = 3048.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 5.

The second session took 60 minutes at eight threads, most of it in the router's first two
passes.

Before and after
----------------

Before is run 25's whole sign-off with the Vt swaps alone (runs/23_row_tile_signoff.rst).

======================  ===============================  ===============================
Row tile                Vt swaps (run 25)                Routed ECO
======================  ===============================  ===============================
Setup, SS               -61.4 ps, 128 of 548 outputs     -40.3 ps, 37 of 548 outputs
Setup, TT               -46.0 ps                         -6.8 ps, 2 outputs
Setup, FF               -38.5 ps                         passes
Hold, worst corner      +1.0 ps                          +2.1 ps
Slew misses             22 at SS and TT, 43 at FF        2 at FF (320.1 ps)
Router violations       6                                5
SLVT share              19.9%                            20.2%
Utilisation             54.2%                            54.4%
Cells                   56,867                           57,006
======================  ===============================  ===============================

The whole sign-off (``signoff run signoff/xb_row_tile.toml -j 6 --record``, 31 minutes)
ends in ``SIGNOFF OPEN`` with 23 checks passed (drc, lvs, equiv, gatesim, power and
mutants among them) and four open: slack, electrical, routing and ir, each listed in
signoff/pending. The drop is unchanged at 1.83% on VDD and 1.93% on VSS. The project's own
checks on the final database pass for the SLVT share (20.2%), utilisation (54.4%) and the
scan flush of all four chains. The register files' clock pins now arrive 59.4 ps from the
registers' mean at SS, 0.6 ps over the 58.8 ps bar.

What is left
------------

The request outputs lead the misses. Row 1's request flops sit about 35 um from their
ports, and flop, inverter and buffer take 90 ps of the 150 ps budget, which leaves too
little for the wire. Sizing and buffering do not reach that, and the flops would have to
move next to their ports with their clock leaf. A few read-bus bits of rows 2 and 3 miss
by under 5 ps. The router's violations at the payload banks' M4 pins came back after
their nets were rerouted, so they need a change of pin access, not another route. The
drop on the supplies is unchanged, since the grid is.
