Top clock tree and hold buffers
===============================

The third top run reached GDS with 7,709 hold buffers, and its rebuild at
the start of this work (with the register block's CTRL handshake) with
8,376: 4,651 after the clock tree and 3,725 more after global routing. The
top's cells grew from 14,533 synthesized to 47,779 routed, and hold repair
was allowed 40% of them. This record breaks the hold paths down by class,
finds where the launch and capture clock paths part, and keeps three
attempts at the causes. Each was judged after the tree and at global route
(``make top-route-global``, 4 threads, about two minutes), and the one kept
was taken to GDS.

``make hold-classes DESIGN=siegenite_tc`` writes the tables below. It loads
the tree before repair (``cts_tree``, saved by the clock stage for this),
the repaired tree and the later stages, counts the cells named ``hold*`` by
the class of the register that launches into them and the class of what
they feed, and lists the endpoints under the 6 ps hold margin at FF by
class with the worst path of each.

Causes
------

Before repair, 2,186 endpoints were under the margin at FF:

==========  =========  ==========  ============================================
class       endpoints  worst (ps)  worst endpoint
==========  =========  ==========  ============================================
A buffer    998        -32.8       ``a_tail_q[8]/D`` from ``a_data[8]``
L2          557        -17.6       ``stage_west_q[237]/D`` from ``l2_in[237]``
drain       574        -18.1       ``queue_q[0].word_q[273]/SI``
B buffer    52         -5.3        ``b_tail_q[105]/SI``
other       5          -10.5       reset synchronizer, sequencer, registers
==========  =========  ==========  ============================================

No endpoint at a tile pin was under the margin, so the tiles' insertion
delay and the paths into the tiles were not a cause of hold repair here.

Two kinds of path made nearly all of it.

* Shift hops between gated trees. ``queue_q[2].word_q[273]`` shifts into
  ``queue_q[0].word_q[273]``, whose gates were copied apart. Their clock
  paths part after the root buffer (``clkbuf_0_core_clk``, 24 ps early, 28
  ps late), and each then runs nine stages to its register (193.6 ps early,
  231.4 ps late). Common path credit is 3.2 ps, so the 5% derates on about
  190 ps of separate branches leave a direct QN to SI hop 18 ps short.
  2,425 of the hold buffers sat on such hops in the drain, and about 600 in
  the A and B buffers.
* Ports. An input is timed from the register nearest the mean clock
  arrival (``a_head_q[140]``, 193.0 ps early at FF), and the timer gives
  no common path credit to an input delay (``clock reconvergence
  pessimism 0.0``). ``a_tail_q[8]`` is captured at 225.6 ps late behind
  its own gate, so a port path of 12 ps is 33 ps short. The L2 input stage
  has no gate and is the deepest part of the tree, twelve BUFx12f from the
  port (228 ps late). About 4,900 hold buffers sat on ``a_data``,
  ``b_data``, ``l2_in`` and ``res_ready`` paths.

The depth itself follows the balance to the tiles' registers: a register
of the spine is clocked about as late as a register inside a tile, whose
own insertion delay (70 to 89 ps at FF in ``tc_tile_route_1``) comes on
top of the top's tree to the tile pin. A smaller tile insertion would take
about a tenth of its gain off the port paths' shortfall (the derate share),
and would need the tile signed off again, so it was not among the attempts.

Attempts
--------

1. **Scan order by clock gate.** Each chain takes the flops behind one gate
   as one run, and each gate copy takes a run of one chain instead of the
   next 64 flops from west to east (``scan_group_by_gate``,
   ``clock_gate_by_chain``). Kept.
2. **Early leaves for port registers.** After the tree, each leaf buffer
   whose registers mostly capture short port paths was moved up one
   buffer, twice. The leaves then hung on longer and heavier nets: only 254
   of 1,460 such registers came off the list, the skew at SS rose to 186
   ps, and the hold buffers rose. A first version also moved gate copies
   up, which drove long wires from ICGx1 cells and came out no earlier.
   Dropped.
3. **Early gates for the operand buffers.** The trees of the A and B
   buffers' gate copies are lengthened by two BUFx12f while the main tree is
   built, which the main tree then balances, and the two buffers are taken
   out once it stands (``early_gate_patterns``, ``early_gate_levels``). Their
   registers are clocked about two buffers ahead of the mean, so the port
   paths meet hold without buffers. Built on attempt 1.

Results at global route
-----------------------

Latency and skew are the stage reports' figures over the register clock
pins with derates, the tiles counted with their views' insertion delay.
Power is the timer's estimate at FF with its default activity, for
comparison only.

=================================  ==========  ==========  ==========  ==========
figure                             before      attempt 1   attempt 2   attempt 3
=================================  ==========  ==========  ==========  ==========
hold buffers after the tree        4,651       4,228       4,485       2,500
hold buffers at global route       8,376       5,750       6,010       3,857
- drain to drain                   2,425       50          51          75
- A and B buffers to themselves    618         28          35          22
- ports to the A and B buffers     3,261       3,784       4,196       1,924
- ports to the L2 input stage      1,633       1,316       943         1,397
- ports to the drain (res_ready)   176         214         190         169
cells at global route              47,779      45,407      46,731      43,102
WNS setup, SS (ps)                 +70.1       +64.9       +70.6       +74.8
worst hold, FF (ps)                +7.0        +7.7        +6.4        +7.8
core_clk latency, SS (ps)          326-418     300-391     282-467     285-396
core_clk skew, SS (ps)             92.1        91.4        185.6       111.3
core_clk latency, FF (ps)          207-258     191-249     183-279     178-249
core_clk skew, FF (ps)             51.1        58.0        96.0        70.5
overflow, tracks into the reserve  24          18          3           19
power at FF, estimate (mW)         59.1        60.5        61.5        59.5
=================================  ==========  ==========  ==========  ==========

Attempt 3 has the fewest hold buffers and cells and the best setup, but
it fails the project's clock report (``make top-clock-report``) on its
routed layout at SS: the deliberate early gates make a skew of 61.6 ps over
the bound of 55.6 ps, and because the main tree was balanced to the
lengthened gates every other register came later too, up to 340.7 ps
against 333.3 ps. Sign-off's own clock check passed it (port registers
within 30.2 ps of the mean, at most 55.6 ps; setup +112.9 ps at SS, hold
+7.2 ps at FF, run ``att3_clocks`` with ``--only clocks,slack``). With one
buffer instead of two the latency rose further (302.3 to 354.0 ps at SS)
and the hold buffers came to 6,249 at global route, because the main tree
moved later as a whole and the L2 input stage with it. Neither is within
the clock report's limits, so attempt 3 is not laid, and its settings are
not in the flow.

Attempt 1 is the layout taken to GDS (``make top-gds``, commit with the
scan order by gate):

==================================  ===============  ===============
figure                              before           attempt 1
==================================  ===============  ===============
hold buffers, final                 8,376            5,750
top cells, final                    47,779           45,407
WNS setup, SS (ps)                  +92.6            +91.2
worst hold, FF (ps)                 +5.9             +7.1
core_clk latency, SS (ps)           not run          273.3-327.7
core_clk skew, SS (ps)              not run          54.3
core_clk latency, FF (ps)           not run          173.7-202.5
core_clk skew, FF (ps)              not run          28.9
overflow, tracks into the reserve   24               18
router markers after routing        0                0
power at FF, estimate (mW)          not taken        61.5
==================================  ===============  ===============

The latency and skew in this table are the clock report's, taken flat
with the derates off, over the top's registers and the tiles' pin
registers. The rebuild before the attempts was not put through the clock
report; the third top run gave 270.6 to 323.0 ps and 52.3 ps at SS.
Sign-off's ``--only clocks,slack`` on attempt 1 (run ``att1_clocks``)
passed with setup +91.4 ps at SS, hold +6.7 ps at FF, a clock skew of
24.8 ps and port registers within 11.7 ps of the mean.

What the attempts leave
-----------------------

About 1,900 hold buffers on the A and B inputs and 1,300 on the L2 input
stage remain, because an input is timed from the mean arrival without
common path credit, and their registers sit at or after the mean. The
early gates of attempt 3 show that clocking the A and B buffers ahead of
the mean removes most of the first group; doing so without moving the rest
of the tree later would need the tree builder to take a latency target for
those gates, which it does not. The L2 input stage has no gate and was not
tried. The tile's insertion delay was left as signed off.
