Tile to detailed placement, first run
=====================================

This run took the tile from the RTL of the first complete set of tile units,
with ``constraints/tc_tile_func.sdc``, through synthesis and every layout stage
to detailed placement. It was run from an empty build folder by ``make place
picture check-floorplan equiv equiv-mutant check-floorplan-bad``, which took
70 s on 4 threads.

Synthesis
---------

Synthesis mapped to LVT at the SS corner and removed 19 ps from every register
path for the setup of the scan flop. Its estimate missed the 1,111 ps clock by
1 ps, on the path from ``u_acc_file`` result registers to ``res_data``, which
counts the whole clock tree against the output budget.

=====================  =========  ===========  =======
unit                   cells      area (um2)   flops
=====================  =========  ===========  =======
``tc_align``           5,255      785.3        1,296
``tc_product_array``   2,624      345.5        339
``tc_sum_round``       1,987      261.9        157
``tc_split`` (8)       1,665      203.1        288
``tc_acc_file``        867        167.9        368
``tc_clock_gate`` (9)  9          2.4          0
``tc_tile`` own logic  620        103.7        306
level                  13,027     1,869.8      2,754
=====================  =========  ===========  =======

Layout
------

The scan swap adds 200.8 um2 to the 1,869.7 um2 of the netlist, so the core
was sized at 52% of 2,070.5 um2 and rounded up to whole rows. The core is
63.18 um square and the die 67.50 um square. Utilization after the swap was
51.9%, and 52.2% after placement and repair (2,082.6 um2 of logic). Global
placement ended at an overflow of 0.0998. The four chains hold 688, 689, 688
and 689 flops, and ``scan_en`` reaches 2,763 pins through 98 buffers.

At SS with ideal clocks, 33 ps of setup uncertainty and the 5% derates of the
constraints, detailed placement gave:

====================  ========  ========
figure                global    detailed
====================  ========  ========
WNS (ps)              +102.5    +93.7
TNS (ps)              0         0
worst hold (ps)       -         -7.7
====================  ========  ========

No path fails setup. The five latest endpoints are these::

   u_sum_round/leading_zeros_e8[0]       +93.7  E7 sum to E8 leading-zero count
   u_sum_round/leading_zeros_e8[1]      +100.6  E7 sum to E8 leading-zero count
   split[1].u_split_b/lo_nonzero        +102.5  E1 operand to E2 split, lo rounding
   split[1].u_split_b/lo_exponent[7]    +105.9  E1 operand to E2 split, lo exponent
   split[3].u_split_a/lo_nonzero        +106.8  E1 operand to E2 split, lo rounding

The hold misses of up to 7.7 ps are on the pin registers (``a_e1``, ``b_e1``),
whose inputs have a minimum delay of 0 and arrive with no clock latency
before the tree. They belong to hold repair after clock tree synthesis.

Checks
------

The floorplan and scan check passed on ``build/tc_tile/place.def`` and
rejected ``tests/cases/floorplan_bad`` for each of its nine faults. The
synthesized and the placed netlists were proved equal to the RTL with
``scan_en`` held at 0, and the netlist with ``res_data[0]`` and ``res_data[1]``
swapped was found unequal.

Not done in this run: clock tree synthesis, routing, so no DRC count, the FF
corner, the shift-mode constraints, and signoff.
