Top to detailed placement, first run
====================================

This run took the top from its RTL, with ``constraints/siegenite_tc_func.sdc``
and the tile as a black box, through synthesis and every layout stage to
detailed placement. The tile's LEF abstract and SS and FF Liberty views were
written from ``build/tc_tile/place.odb``, each corner in a session of its own
and from the constraints without input drivers. The tries below used a
tile placed by the same tile flow in ``build/tile_views/provisional``, from
the same netlist. Its SS view was byte for byte the same, and this run
repeated the fourth try's results exactly. The run started from an empty
build folder with ``make top-place top-picture top-check-floorplan
top-check-floorplan-bad``, which took 75 s on 4 threads.

Synthesis
---------

Synthesis gave 21,182 cells (3,171.6 um2) beside the 16 tiles, 6,510 of them
flops. Its estimate met the 1,111 ps clock with 17 ps to spare. It warned
that the read of ``queue_q`` in ``tc_result_drain`` can pass the end of its
five entries, where the netlist may give any value.

Floorplan
---------

The die is 295.92 um by 356.13 um, with a 67.5 um tile, a 55.35 um spine,
5.076 um between columns, 9.99 um inner channels and margins of 5.18 to
5.51 um. The floorplan report gives::

   spine_wire_need_um 48.000
   spine_pin_need_um 55.200
   spine_height_um 55.350
   utilization_after_swap 0.1938

The pins put 1,060 pins on the west edge at a pitch of 0.048 um and 777 on
the east edge at 0.066 um. The grid check found every shape of VDD and VSS
joined.

Placement guides
----------------

Three faults in the guides were found and mended on the way, in the tries
below.

In the first try the guides held no cells after the scan swap. The swap
builds each scan flop anew and destroys the old one, so the new flop was in
no group, and the boxes stayed empty while every other cell was kept out of
them. The top's scan swap now moves the flop into its old group, and the
global placement checks that each guide is filled and that its cells lie in
its box.

In the second try the guides held, and placement repair then put its new
buffers into the group of their driver, wherever they stood. Legalizing
dragged them into the guide's box, up to 147.6 um, and the chain's end
``u_l2_pass.stage_west_q[517]`` missed ``scan_out[2]`` by 61.9 ps through
a row of displaced buffers. The guides are now recorded and released once
global placement is done.

In the third try the 14 um box of the A buffer was the tightest place of a
trial global route (139% of what detailed routing can fill). It is now
20 um wide.

=====  ==========================  ========  ========  ==========  ===========
try    guides                      WNS (ps)  TNS (ps)  largest     tightest
                                                       move (um)   route area
=====  ==========================  ========  ========  ==========  ===========
1      emptied by the scan swap    +1.9      0         42.2        not run
2      held through placement      -61.9     -61.9     147.6       not run
3      released after global       +47.2     0         37.2        139%
       placement
4      A box 20 um wide            +56.5     0         37.2        119%
=====  ==========================  ========  ========  ==========  ===========

At the end of the fourth try, 96% or more of each guide's flops lie in its
box and the rest within 2 um of it. That count and the trial global routes
(``global_route -allow_congestion``, which ended with no overflow in the
third and fourth tries) were made in scratch sessions, outside the flow.

Timing
------

At SS with ideal clocks, the tiles' SS view, 33 ps of setup uncertainty and
the 5% derates of the constraints:

====================  ========  ========
figure                global    detailed
====================  ========  ========
WNS (ps)              -68.1     +56.5
TNS (ps)              -6,266    0
worst hold (ps)       -         +2.4
====================  ========  ========

The latest endpoints are these::

   u_operand_bcast.a_head_q[417]    +56.5  a_valid to the A buffer's load enable
   u_operand_bcast.a_head_q[409]    +57.0  a_valid to the A buffer's load enable
   u_result_drain.queue_q[3][101]   +72.1  res_ready to the result queue
   u_ahb_regs.open_sets_q[2]        +74.1  b_valid to the open set count
   u_operand_bcast.a_ready_q        +77.2  b_valid to a_ready

On the worst path, ``a_valid`` arrives at 500 ps and passes an AND, two
inverters and six buffers of the enable tree to 1,024 flops before the
``AO332`` in front of the flop.
Repair inserted 2,298 buffers and resized 17,167 cells, and the cells grew
from 3,646 um2 after the swap to 6,977 um2, 37.1% of the rows. ``scan_en``
reaches 6,526 pins through 558 buffers. Global placement ended at an
overflow of 0.0966.

Checks
------

The floorplan and scan check passed on ``build/siegenite_tc/place.def``: eight
top chains of 918 or 919 ``core_clk`` flops and one of 81 ``fab_clk`` flops,
and 64 tile chains passing through. It rejected
``tests/cases/floorplan_top_bad`` for each of its ten faults.

The timer lists ``u_reset_sync.meta_q/D`` as unconstrained in every stage,
because ``core_rst_n`` has no input delay. The ``set_max_delay`` on it does
time the path (+1,094 ps), so the top's stages accept the endpoint and say
so. Run after this record's build, ``make top-check-endpoints-bad`` removed
that bound from a copy of the constraints, and the endpoint check then
stopped on ``u_reset_sync.meta_q``.

``make top-picture`` drew the placed top in ``build/siegenite_tc/place.png``
and its spine in ``place_spine.png``.

Not done in this run: clock tree synthesis, routing and so any DRC count,
the IR drop of the 2.0% share, the FF corner at the top, the shift-mode
constraints, equivalence of the top's netlists, and signoff. The tile views
carry no clock latency yet, because the tile has no tree.
