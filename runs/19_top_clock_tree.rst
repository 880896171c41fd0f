Top: clock tree balanced to the tiles
=====================================

Each tile's timing view folds the mean clock arrival at the tile's registers into its
arcs, so the top must clock a tile's pin that much ahead of its own registers. The
clock tree stage of the tiles takes every macro off the clock net and hangs it on a
buffer beside the nearest leaf, which suits a register file and not a tile, and the
tree builder had balanced the tiles against the top with about 2,900 delay buffers.
The top now has its own stage, ``flow/chervil_xb/cts.tcl``:

* each egress port's clock gates move to the middle of their registers, and every
  other 60 um square that holds some of those registers gets a copy of the gate (55
  copies for 32 gates);
* the top's registers come off the clock net in 60 um squares, with ungated registers
  and gates on separate taps (28 groups);
* BUFx12 trunks, at most 120 um a stage and never on a tile, run from the clock pin
  down the west strip: one to the midpoint of the L, which then branches north and
  south-east to the squares' taps, and one shared by the five tiles, which ends on the
  west strip at the height from which the farthest tile pin is nearest;
* ``clock_tree_synthesis -clk_nets`` builds the trees below the taps, behind the clock
  gates and on ``reg_clk``;
* SLVT BUFx12 delay cells bring every group to the latest group's mean at the slow
  corner, the registers at their trunk's root and each branch at its head. A tile's
  mean is its pin's arrival plus the mean arrival that its views stage writes
  (``views/TILE_SS.clock``).

The tiles are not routed yet, so the stage was tried on the placed top of run 17
(views of runs 16 and 13) as run 27, in a separate build:
``openroad -threads 3 flow/chervil_xb/cts.tcl``. Those placed views carry clock pins
of 1,072 and 3,272 fF (no tree inside), so the trial copies set them to 10 fF, and the
tiles' mean arrivals came from their clock tree databases (placement estimates): row
tile 265.0 ps at SS and 170.3 ps at FF, column tile 218.7 and 136.4 ps.

Balance, each tile's pin arrival plus its own mean against the top registers' mean:

==========================  ==============  ==============
Run 27, balance only        slow, ps        fast, ps
==========================  ==============  ==============
tiles against the top       -5.2 to +4.8    -4.5 to +7.3
==========================  ==============  ==============

With the whole stage (repair included) and the old views' own clock arcs as the tiles'
means (100.8 and 48.5 ps), the tiles came within 10 ps at the slow corner and 15 ps at
the fast one. The top registers' mean arrival is 765 ps at SS, set by the east end of
the south strip, some 775 um of trunk from the clock pin; the stock tree builder on
the same placement gave a 697 ps mean with 528 ps of skew. The stage added 94 trunk
and branch buffers, 370 delay cells, 620 buffers below the taps and 350 hold buffers.
Setup after repair read -132.1 ps at SS (TNS -7.75 ns) on those placed views: inputs
of the column tile, 34 clock-gate enables, which see the edge some 190 ps before the
registers' mean, and 16 egress flops behind ``egr_ready``, on which hold repair put up
to 255 ps of delay cells. Hold ended at +8.9 ps (SS) and +6.9 ps (FF). These setup
figures wait for the routed tiles' views.

``scripts/check_top_clock.tcl`` prints each tile's balance at one corner and fails
beyond 30 ps, the skew allowance of every tile-to-tile budget. It passed on run 27 at
both corners and failed on a copy whose tile 0 hung on its branch point, seven cells
early::

    FAIL top clock slow u_row_tile0: pin 593.8 ps + tile 100.8 ps = 694.6 ps, -70.6 ps from the top registers

Not checked yet: the trunk nets' routed layers (M5 is an estimate, and they get no
non-default rule), clock slew at TT, and the gate copies in sign-off's ``equiv`` and
``structure`` checks.
