Top clock tree after the tile's pipeline change
===============================================

The top was rebuilt unchanged around the tile of "Tile pipeline and clock
gates for power". Its first build came out with the whole core_clk tree
about 45 ps later than release 1.0's, and the clock report failed at SS::

   core_clk own: 6437 registers, latency 327.6 to 366.0 ps, mean 345.4 ps, skew 38.4 ps
   core_clk level: 11189 registers, latency 309.7 to 366.0 ps, mean 338.5 ps, skew 56.2 ps
   FAIL: clock_report: siegenite_tc core_clk at ss: skew 56.2 ps exceeds 55.6 ps
   FAIL: clock_report: siegenite_tc core_clk at ss: latency 366.0 ps exceeds 333.3 ps

Hold repair grew with it, from 5,750 buffers to 7,468, nearly all on the
A, B and L2 input registers (``make hold-classes DESIGN=siegenite_tc``:
port to A buffer 4,359, port to L2 2,343), because their derates act on the
whole clock path and an input is timed from the mean arrival.

Cause
-----

The top's own registers were placed and clocked as before, 44 ps later
across the board (``u_operand_bcast.a_head_q`` 355.6 to 361.5 ps against
308.7 to 322.2 ps, derates off), and the tiles' clock pins came 212 to
228 ps after the port instead of 165 to 186 ps. The tree builder built the
main tree without the topology for deep trees (message CTS-0995) that it
had chosen in release 1.0.

The tile's own insertion delay had fallen, not risen: its ungated
registers sat at 121 to 128 ps against 136 to 141 ps before. But its
accumulator entries, behind ICGx1 gates, sat at up to 140 ps, so the
tile's earliest clock path in its timing view (``min_clock_tree_path``,
99 ps at the smallest slew) fell 11 ps below release 1.0's, while the
latest (128 ps) stayed. Four top builds to the clock tree, each 4 threads,
separate the causes:

======  ============================================  ========================
build   tile views                                    main tree at CTS (ps)
======  ============================================  ========================
x1      release 1.0's tile, release 1.0's top flow    184.1 to 341.0, CTS-0995
base    new tile, tree skew limit 30 ps                231.4 to 380.2
x3      new tile with release 1.0's earliest path     178.8 to 330.7, CTS-0995
x4      new tile, tree skew limit 10 ps                197.7 to 354.9, CTS-0995
x5      new tile, ICGx3 gates and skew limit 10 ps     189.7 to 334.0, CTS-0995
======  ============================================  ========================

x1 repeats release 1.0's tree exactly, so the flow is repeatable and the
change comes from the tile's views. x3 differs from the base build only in
the tile's earliest clock path, written back into a copy of its views, and
restores the tree, so the spread of the tile's own arrivals is the cause.
x4 balances the tile's tree to 3 ps but delays it as a whole to 143 to
149 ps, and the top follows 14 ps later than x1. x5 sizes the tile's nine
clock gates to ICGx3, so that the gated entries need no later tree, and
keeps the tile's registers within 129 to 136 ps. That is the tile that
was laid (settings ``cts_max_skew`` and ``clock_gate_size``, script
``flow/tile/clock_gates.tcl``), and x5 is the top's layout.

Result
------

==================================  ==============  ==============  ==============
figure                              release 1.0     base            x5 (laid)
==================================  ==============  ==============  ==============
core_clk latency, SS, level (ps)    273.3-327.7     309.7-366.0     279.7-325.4
core_clk skew, SS, level (ps)       54.3            56.2            45.7
core_clk latency, FF, level (ps)    173.7-202.5     191.8-221.8     176.8-204.5
hold buffers, final                 5,750           7,468           5,164
top cells, final                    45,407          46,811          44,925
WNS setup, SS, flow (ps)            +91.2           +107.3          +114.7
worst hold, FF, flow (ps)           +7.1            +6.5            +6.5
global-route overflow (tracks)      18              5               5
own cells, power estimate (mW)      26.5            27.2            26.7
==================================  ==============  ==============  ==============

Latency and skew are the clock report's (``make top-clock-report``, flat,
derates off, over the top's registers and the tiles' pin registers). The
power figures are ``make power-estimate DESIGN=siegenite_tc`` on the routed
layouts at the workload's activity, an estimate of the top's own cells
that read 26.5 mW on release 1.0's layout against sign-off's 25.9 mW. The
tile's power cost of the sized gates is in its own record (0.07 mW a tile
by the estimate). The clock report's bad cases were not run again here.
