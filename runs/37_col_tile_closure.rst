Runs 57 and 57a: column tile closure on the new outline
========================================================

Run 53c (runs/34_col_tile_outline.rst) left the column tile at -73.5 ps after the clock
tree and -186.5 ps on global-route parasitics, with one overflowing gcell edge. We rebuilt
it from the same synthesis and placement (``make flow-xb_col_tile-grt``, four threads up to
placement and six from the clock tree on) and got the same figures, then looked at the
paths and at the global router's congestion before changing anything.

Cause
-----

The worst path at global route (``req_single[57]`` to ``u_match.gnt_col_n[32]``) had
one net, ``net7964`` from the buffer ``place7968``, that read 11.5 fF on placement
estimates and 36.4 fF on the global route, for 145 ps at its load instead of 63 ps. Its
two loads are 61 um from its driver (half-perimeter), but its guides run north to the
tile's edge, west over the crossbar to x = 40 um, down to y = 0, east and up again: the
router took it round the whole match. With the extra rounds switched off, the first round
of the same global route overflowed by 2,094 on 539,078 um of wire, and the 12 rounds
cleared that to 1 by detours worth 24,000 um (562,963 um). Binned by 10 um, about 1,700
of the 2,094 lay at x 40 to 80 um and y 50 to 70 um, where the crossbar's east end meets
the match, and the nets there were the crossbar's row selects, the match's issue bits
that feed them, and their buffers.

Each column registers its row select in 16 flops (``column[c].u_buffer/select[r]``) that
drive the select gates of all 66 slices in the column's stripe. The crossbar placement
fixes the slices' cones but not these flops, and the global placer put all 256 of them at
x 40 to 60 um and y 40 to 70 um, between the crossbar and the match. So the select trees
of all sixteen columns left that one spot westward across the upper crossbar.

The clock adds about 35 ps to every port path, and it cannot be moved to one side. The
port budgets count from the register nearest the mean clock arrival, and OpenSTA gives
no reconvergence credit between that register and the one at the other end of the path.
In run 57 the reference register's late arrival was 267.8 ps and the capturing grant
flop's early arrival 231.3 ps, of which about 25 ps is the 5% OCV on some 255 ps of
insertion delay. The mean arrivals of the groups on global-route parasitics were close
(match 254.8 ps, gated output flops 257.8 ps, all registers 255.3 ps), and the outputs
missed as well as the inputs (``gnt_valid`` -14.1 ps, ``col_data`` -14.2 ps at global
route), so a later clock for the match would only move the miss to the grant pins. We
left the tree as it is.

The clock tree stage's repair turns cells to SLVT without a limit, and run 53c had 25.9%
after it.

Fixes
-----

Run 57 packs each column's 16 select flops into slots of its own stripe, spread over the
66 slices (``flow/xb_col_tile/preplace.tcl``, which wraps the crossbar's slot list), so
each select tree is one trunk down its stripe and the match's issue wires spread over the
crossbar's height. The global route stage (``flow/xb_col_tile/grt.tcl``) now also swaps
thresholds on the global route's parasitics: SLVT cells with slack go back to LVT until
the share is 21%, then the cells on the failing paths go to SLVT up to 23%, and a swap that
lands on a hold miss is taken back. A swap keeps the footprint and the route::

    vt: 10373 SLVT of 39934 cells before
    vt: 8386 SLVT after the cells with slack went back to LVT
    vt: round 1, 798 cells on failing paths to SLVT
    vt: 9162 SLVT of 39934 cells (22.9%), 22 swaps taken back for hold

Run 57 placed at -9.6 ps and the clock tree left -24.4 ps, but the global route still lost
76 ps before the swaps. Its first round now overflowed by 1,866, and 1,135 of it sat
inside the match at x 70 to 90 um and y 50 to 70 um, on the match's own grant and accept
nets. The match's bands hold its cells at about 49%, while the placer's target density
was 0.58, so it packed that logic above the bands' mean. Run 57a lowers the target to
0.52 and lets the global route take 20 rounds (run 57 ended with 2 overflow after 12).
Placement and the clock tree came out worse, but the global route lost only 11 ps before
the swaps and ended without overflow::

    M5              259806        138247           53.21%             0 /  0 /  0
    M6              165444         85741           51.82%             0 /  0 /  0
    Total          1312602        810406           61.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 563397 um

Results
-------

=========================  ==============  ==============  ==============
Column tile                Run 53c         Run 57          Run 57a
=========================  ==============  ==============  ==============
Select flops               placer          in stripes      in stripes
Placement density          0.58            0.58            0.52
Placement WNS / TNS        -44.2 / -5.15   -9.6 / -0.16    -27.9 / -1.32
Placement, before repair   -217.7          -84.9           -108.6
Clock tree WNS / TNS       -73.5 / -14.68  -24.4 / -0.81   -47.8 / -6.31
Clock tree hold            +6.2            +7.6            +8.3
First-round overflow       2,094           1,866           not run
Overflow after rounds      1 (12)          2 (12)          0 (12 of 20)
Wirelength                 562,963 um      549,355 um      563,397 um
Global route, before swaps -186.5          -100.3          -58.7
Global route WNS / TNS     -186.5 / -59.42 -55.4 / -4.04   -44.3 / -3.92
Global route hold          -9.8            -8.2            -4.5
SLVT after clock tree      25.9%           26.0%           27.2%
SLVT after global route    25.9%           22.9%           22.9%
=========================  ==============  ==============  ==============

Slack is in ps and TNS in ns, at the slow corner.

Detailed route
--------------

Run 57a went into detailed route with its global route as it stands, 44 ps short of the
aim of 20 ps, so that a routed tile exists. The route stage (``route.tcl``, six threads)
converged by itself in 51 minutes::

    iteration   0      1      2      3    4    5    6    7    8
    violations  29,423 10,186 9,943  706  70   30   13   13   0

Extracted at the start of the ECO stage, the routed tile reads -105.9 ps at SS (TNS
-19.30 ns), 62 ps worse than on global-route parasitics, and -3.4 ps of hold at FF. The
worst path (``req_single[231]`` to ``u_match.gnt_col_n[29]``) has no long net. Its 20
gates each read a little more load than on the global route, up to 78 ps of slew at an
``AO21x1``. The extraction also showed 230 scan-enable pins over the 320 ps slew limit,
up to 421 ps, on leaves that the stripes of row selects now spread over the crossbar.

ECO
---

The column tile's ECO (``flow/xb_col_tile/eco_apply.tcl``) makes only the Vt swaps of
``eco.tcl``, larger sizes on the failing setup paths and hold buffers, besides buffers
on the scan-enable tree, and routes again only the nets of the cells that it changes, in
one round. The first try, without the enable tree, was stopped in its route once its slew
count was seen, and the stage was run again::

    eco: 432 cells to SLVT, 0 more taken back for hold
    eco after the enable tree:  slew violations 70            (230 before, 40 buffers)
    [INFO RSZ-0051] Resized 957 instances: 957 up, ...
    eco after sizing:           slow setup worst slack -70.7
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 9721 SLVT of 40704 cells (23.9%)
    eco: 888 new, resized or moved cells (727 moved)
    eco: 2164 nets to route again

The ECO's route converged (14,043, 1,461, 908, 74, 14, 13, 0), but the final stage's
extraction read -624.9 ps at SS (TNS -154.1 ns), -193.5 ps at FF, hold +3.5 ps. The
worst path runs from ``col_stop[5]`` through buffer nets of 64.7 fF and 61.4 fF, whose
loads see 239 ps and 385 ps. Legalisation had moved 727 cells round the 957 larger ones,
and the 2,164 nets that lost their wire were routed anew through a routed tile, as in
runs 39 and 49. We did not check which of them came out long, or why. The flow now takes
the final stage from the detailed route (``flow_eco_last_xb_col_tile = 8_route``) and
keeps the ECO script for the next attempt, which must size only where the larger cell
fits without moving its neighbours.

Final
-----

``make flow-xb_col_tile-views`` on the detailed route of run 57a:

::

    slow setup  -105.9      slow hold  15.0
    fast setup    58.3      fast hold  -3.4
    tns max -19298.4
    Design area 4921 um^2 50% utilization.
    cells 40661, SLVT 9326 (22.9%)

=========================  ==============================
Column tile                Run 57a, final (detailed route)
=========================  ==============================
Setup at SS / TNS          -105.9 ps / -19.30 ns
Setup at FF                +58.3 ps
Hold at SS / FF            +15.0 ps / -3.4 ps
Router violations          0
Utilisation                50% (4,921 um2)
SLVT                       9,326 of 40,661 cells (22.9%)
Slew misses                228 pins, 224 of them SE pins of the enable tree, up to 421 ps
=========================  ==============================

On the final database ``scripts/check_slvt.tcl`` passes (22.9%, 9,326 SLVT of 40,661
cells) and so does ``scripts/check_utilisation.tcl`` (50.4% of the core). The views (LEF,
GDS and Liberty at SS, TT and FF) were written from it.

Whole sign-off on that database (``signoff run signoff/xb_col_tile.toml --out
build/signoff_col``, without ``--record``)::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 172 pins over; worst column[0].u_buffer/select[3]$_DFFE_PP_/SE 0.4048 ns (at most 0.32)
        fail slew/func/FF: 227 pins over; worst u_match.issue_map[128]$_SDFF_PP0_/SE 0.4183 ns (at most 0.32)
    OPEN  slack        26 of 30 items passed
        fail setup/func/SS: -0.10693 ns (at least 0), req_single[231] to u_match.gnt_col_n[29]$_SDFF_PP1_/D; 454 of 4530 endpoints miss, by 19.2 ns in all
        fail output_setup/func/SS: -0.024796 ns (at least 0), column[6].u_buffer/col_data_n[4]$_DFF_P_/QN to col_data[388]; 79 of 1172 endpoints miss
        fail hold/func/FF: -0.003384 ns (at least 0), u_match.gnt_col_n[19]$_SDFF_PP1_/QN to u_match.issue_map[64]$_SDFF_PP0_/SI; 1 of 4530 endpoints miss
    SIGNOFF FAIL xb_col_tile (not signed off): 23 passed; failed: record; open: slack, electrical

The slew misses are the same at TT and in the shift mode (172 to 227 pins, all on the
enable tree). The record check fails because the figures in runs/signoff.csv are still
those of run 39 (setup -1.040 ns, 7,439.5 um2 of cells, 762,980 um of wire, against
-0.107 ns, 4,886.8 um2 and 480,790 um now), and six bench figures are not recorded yet.
drc, lvs, routing, ir, equiv, bench, gatesim, mutants and the other checks pass.

Not done
--------

- Setup at global route is -44.3 ps against the aim of about 20 ps, and the routed tile
  reads 62 ps worse again. The request-to-grant paths are about 20 gates deep, so a few
  ps of load on every gate adds up. Neither the repair margin at placement and at the clock
  tree nor a wire model of M2 and M3 at placement was tried, because both are set in the
  common scripts.
- The clock's OCV on the port budgets (about 25 ps a path) was measured and left alone.
- The scan-enable slews: the ECO's 40 buffers brought the count from 230 to 70 on
  estimates, but that ECO is not used. The lasting fix is at placement, where the row
  tile already splits enable leaves by place (``enable_fanout``), and was not run here.
- The fast-corner hold miss of -3.4 ps (``u_match.issue_map[64]`` scan input) is left,
  since the ECO that fixed it with 3 buffers is not used.
- Whether the crossbar's trunks stay straight on the routed tile was not measured; the
  script that compares each net's routed length with its pins' box failed on the wire
  length call and was not repaired.

Run 60: scan-enable leaves split by place
-----------------------------------------

Run 60 (commit 4e8a400) sets ``enable_fanout 24`` in the column tile's settings, so that
placement splits every scan-enable leaf with more than 24 SE pins into groups by place,
each behind a buffer at its centre, as the row tile does. It is the cause-level fix for
run 57a's 172 to 227 SE pins over the slew limit. The tile was built again from its
floorplan with ``make flow-xb_col_tile-views FLOW_THREADS=4``, its routing stages on six
threads (now pinned in ``flow/Makefile.inc``), and the final stage again reads the
detailed route::

    Scan-enable leaves split: 32, into 140 groups

The detailed route converged by itself in ten iterations (29,363, 10,273, 10,015, 701, 84,
35, 13, 11, 11, 0).

=========================  ==============  ==============
Column tile                Run 57a         Run 60
=========================  ==============  ==============
Placement WNS / TNS        -27.9 / -1.32   -25.1 / -0.89
Clock tree WNS / TNS       -47.8 / -6.31   -49.4 / -6.63
Global route WNS / TNS     -44.3 / -3.92   -42.1 / -4.40
Global route hold          -4.5            -7.2
Overflow                   0               0
Final setup at SS / TNS    -105.9 / -19.30 -90.8 / -18.77
Final setup at FF          +58.3           +60.0
Final hold at SS / FF      +15.0 / -3.4    +12.6 / +1.9
SLVT                       22.9%           23.0% (9,368 of 40,809 cells)
Utilisation                50%             51% (4,936 um2)
=========================  ==============  ==============

Slack is in ps and TNS in ns. The views' mean clock arrivals at the registers are 203.8,
155.7 and 127.7 ps at SS, TT and FF.

Whole sign-off on run 60's final database (``signoff run signoff/xb_col_tile.toml --out
build/signoff-runs/col60``)::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 13 pins over; worst column[9].u_buffer/_1840_/B 0.5935 ns (at most 0.32)
        fail slew/func/TT: 3 pins over; worst column[9].u_buffer/_1840_/B 0.4926 ns (at most 0.32)
        fail slew/func/FF: 3 pins over; worst column[9].u_buffer/_1840_/B 0.4508 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed
        fail setup/func/SS: -0.092211 ns (at least 0), req_single[213] to u_match.gnt_col_n[31]$_SDFF_PP1_/D; 454 of 4530 endpoints miss, by 18.68 ns in all
        fail output_setup/func/SS: -0.023711 ns (at least 0), column[6].u_buffer/col_data_n[4]$_DFF_P_/QN to col_data[388]; 113 of 1172 endpoints miss, by 0.5467 ns in all

The shift mode shows the same slews. No SE pin misses any more. At SS ten of the 13 pins
are loads of ``issued[9]``, one NAND2x2 of the match that drives gates spread down
column 9's stripe; the others are ``column[13].u_buffer/col_data_n[55]`` (D, 464.9 ps),
``wire450/A`` (342.4 ps) and one scan input (323.1 ps). Hold now passes at every corner. drc, lvs, routing, ir, equiv, bench,
gatesim, power, mutants and the other checks pass.
