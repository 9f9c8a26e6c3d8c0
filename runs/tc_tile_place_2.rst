Tile to detailed placement, second run
======================================

This run rebuilt the tile from an empty build folder with the current RTL,
after the tile and the top were brought onto one set of layout scripts. It was
run on 4 threads as ``make DESIGN=tc_tile place picture check-floorplan
check-floorplan-bad check-endpoints-bad equiv equiv-mutant``, followed by
``make signoff-early DESIGN=tc_tile``, ``make model-check`` and ``make
tile-bench``.

Changes to the flow
-------------------

The tile now runs the same scan swap, global placement, scan stitch and power
grid scripts as the top. Three checks became stricter for the tile on the
way. The power stage runs the grid's connectivity check, which only the top
ran before. The scan stitch stops on an unconstrained endpoint instead of
listing it, because the tile's constraints now time the scan ports. The
floorplan check traces every flop's clock pin back through buffers,
inverters and clock gates to its port, and fails a chain that mixes clocks or
holds a flop whose clock reaches no port. Utilization is now reported over
the rows, which cover the tile's core exactly, so the figures are the same as
over the core.

The endpoint check had no bad case for the tile. ``make
check-endpoints-bad`` now removes the output delays of ``res_data`` from a
copy of the constraints, and the floorplan's endpoint check stops::

   ERROR: 32 unconstrained endpoints, such as {res_data[0]} {res_data[10]} ...

The bad floorplan gained a clock gate in front of ``flop_1`` and a clock net
with no port on ``flop_0``. The check reports both::

   FAIL chain 0 holds 1 flops whose clock reaches no port, such as flop_0
     chain 0: scan_in[0] to scan_out[0], 2 flops on core_clk, 1 of them behind clock gates

The check now fails 14 items on the bad floorplan, against 9 before. Two
are new faults: the clock above, and the missing supply wiring, which the
supply layer check reads as reaching no layer at all. The other three name
the broken chains one by one.

Results
-------

=============================  ===============  ===============
figure                         first run        second run
=============================  ===============  ===============
cells after synthesis          13,027           12,943
flops                          2,754            2,721
area after synthesis (um2)     1,869.8          1,857.2
die side (um)                  67.50            67.23
utilization after the swap     51.9%            51.9%
placed logic area (um2)        2,082.6          2,067.4
overflow of global placement   0.0998           0.0986
WNS after global (ps)          +102.5           +94.5
WNS after detailed (ps)        +93.7            +89.7
TNS (ps)                       0                0
worst hold (ps)                -7.7             -7.7
=============================  ===============  ===============

The latest endpoint is ``u_sum_round/leading_zeros_e8[0]`` at +89.7 ps, as
in the first run. Synthesis's own estimate missed the clock by 25.1 ps
before any repair. The four chains hold 680, 680, 680 and 681 flops, all on
``core_clk``, and 368 of them sit behind the clock gates of
``tc_acc_file``. ``scan_en`` reaches 2,730 pins (the 2,721 flops and the 9
clock gates) through 94 buffers.

Checks
------

================================  ======  ========
target                            result  time (s)
================================  ======  ========
place                             pass    19
picture                           pass    3
check-floorplan                   pass    4
check-floorplan-bad               pass    0
check-endpoints-bad               pass    1
equiv                             pass    18
equiv-mutant                      pass    26
signoff-early                     pass    92
model-check                       pass    9
tile-bench                        pass    23
================================  ======  ========

Both the synthesized and the placed netlists were proved equal to the RTL,
and the netlist with ``res_data[0]`` and ``res_data[1]`` swapped was found
unequal. The early sign-off ended with ``SIGNOFF PARTIAL``: lock, placement,
constrained (19 items), exceptions (3) and sdc (20) passed, with 10,972
timed endpoints. The model check passed 8,098 cases and the tile testbench
83,056 results.

Not done in this run: clock tree synthesis, routing and so any DRC count, the
FF corner, the shift-mode constraints in the layout, and a full sign-off.
The hold misses on the pin registers are left to hold repair after the clock
tree. The clock trace of the floorplan check follows any cell with a single
clock input and a single output, so a clock divided by a flop would be
credited to its source clock. No such clock exists in the tile.
