Top to detailed placement, second run
=====================================

This run rebuilt the top from empty build folders for the top and the tile
views, right after "Tile to detailed placement, second run". The top RTL now
has ten clock gates of its own, in front of the A and B buffers and the
result drain. It was run on 4 threads as ``make top-place top-picture
top-check-floorplan top-check-floorplan-bad top-check-endpoints-bad`` and
``make signoff-early DESIGN=siegenite_tc``.

Floorplan check and clock gates
-------------------------------

Before this run the floorplan check failed on the placed top::

   FAIL: chain 0 mixes the clocks , core_clk
     chain 0: 918 flops on {} core_clk

The check followed a flop's clock pin backwards only through cells with a
single input. A clock gate has three (CLK, ENA and SE), so the trace stopped
there, and every gated flop was given an empty clock. The trace now also
passes a cell through its single clock input, so it runs through buffers,
inverters and clock gates to the port. The same check now serves the tile.
On the placed top::

   chain 0: scan_in[0] to scan_out[0], 918 flops on core_clk, 880 of them behind clock gates
   chain 7: scan_in[7] to scan_out[7], 81 flops on fab_clk, 0 of them behind clock gates
   PASS scan chains: 8 of 8 complete
   PASS scan flops: 6511 of 6511 in complete chains
   PASS tile chains: 64 of 64 pass through

Of the 6,430 ``core_clk`` flops, 5,120 sit behind clock gates. The generated
bad floorplan now puts a clock gate in front of one flop of chain 0 and in
front of the ``core_clk`` flop of chain 7. The check still reports ``chain 7
mixes the clocks core_clk, fab_clk``, which it can only do by tracing through
the gate. It fails 15 items on the bad floorplan, every listed fault among
them, and the missing taps of its short row, which the top's check did not
look at before.

Flow changes
------------

The tile views are now written from ``build/tc_tile/place.odb`` alone, which
the tile's own rules build or bring up to date before any stage of the top.
The provisional tile is gone. A typical view (``tc_tile_tt.lib``) is written
beside the SS and FF views.

Synthesis now leaves the tiles out of the top's counts. Before, the top's own
logic read 14,525 cells and 35,609.2 um2, of which 16 cells and 33,078.4 um2
were the tiles. It now reads 14,509 cells and 2,530.8 um2, and the tiles stand
on a row of their own.

Detailed placement reports the top's utilization over its rows, as the other
stages already did. Before, it divided by the whole core, tiles included.

=============================  ===============  ===============
figure                         first run        second run
=============================  ===============  ===============
cells after synthesis          21,182           14,509
flops                          6,510            6,511
area after synthesis (um2)     3,171.6          2,530.8
tile side (um)                 67.50            67.23
die (um)                       295.92 x 356.13  295.49 x 355.05
rows filled after the swap     19.4%            16.0%
placed logic area (um2)        6,977.2          5,785.7
rows filled after placement    37.1%            30.8%
overflow of global placement   0.0966           0.0931
WNS after global (ps)          -68.1            -10.5
WNS after detailed (ps)        +56.5            +85.0
TNS (ps)                       0                0
worst hold (ps)                +2.4             -6.2
largest legalizing move (um)   37.2             36.0
=============================  ===============  ===============

The first run's cells were counted from other RTL, without the top's clock
gates. Synthesis's own estimate missed the clock by 77.0 ps before any repair.
Repair of slew and load inserted 273 buffers, and setup repair resized 7,487
cells. ``scan_en`` reaches 6,537 pins (6,511 flops, 10 clock gates and 16
tiles) through 547 buffers.

The latest endpoints are ``u_ahb_regs.open_sets_q[3]`` (+85.0 ps) and
``u_operand_bcast.a_ready_q`` (+106.9 ps), both from ``b_valid``. The hold
misses of up to 6.2 ps are on the A tail registers
(``u_operand_bcast.a_tail_q``), whose inputs have a minimum delay of 0. They
were read in a scratch session on ``place.odb`` and belong to hold repair
after the clock tree.

Checks
------

================================  ======  ========
target                            result  time (s)
================================  ======  ========
top-place                         pass    38
top-picture                       pass    7
top-check-floorplan               pass    25
top-check-floorplan-bad           pass    3
top-check-endpoints-bad           pass    2
signoff-early                     fail    19
================================  ======  ========

The top's time includes the tile views, written from the tile that the
tile's run had just placed. The endpoint check accepted
``u_reset_sync.meta_q/D`` in every stage as timed only by its path delay,
and ``make top-check-endpoints-bad`` showed it stopping once that bound is
removed::

   ERROR: 1 unconstrained endpoints, such as {u_reset_sync.meta_q$_DFF_P_/D}

The early sign-off failed on the sign-off configuration, not on the layout.
Its sdc, constrained and exceptions checks stopped with::

   error run: a macro's lib has no entry for TT, typical or typical

The tile's ``[[macro]]`` entry in the top's sign-off configuration names
slow and fast views only. With a scratch copy of that configuration that
also names ``build/tile_views/tc_tile_tt.lib`` as typical, the early run
on this run's ``place.def`` passed lock, placement, constrained (19 items),
exceptions (3) and sdc (23), with 37,014 timed endpoints, and ended with
``SIGNOFF PARTIAL``. It noted ``core_rst_n`` as timed by its set_max_delay
alone, with no port budget.

Not done in this run: clock tree synthesis, routing and so any DRC count,
the IR drop, the FF corner at the top, the shift-mode constraints in the
layout, equivalence of the top's netlists, and a full sign-off.
