Tile from placement to GDS, first run
=====================================

This run took the tile from the placed database of "Tile to detailed
placement, second run" (same RTL and netlist, 12,943 cells and 2,721 flops)
through clock tree synthesis, timing repair, global and detailed routing,
fill and GDS, and wrote the tile's views for the top from the final
database. It was run on 4 threads as ``make DESIGN=tc_tile final gds
tile-views``, which rebuilt every layout stage from the floorplan on, and was
followed by ``signoff run signoff/tc_tile.toml --out
build/signoff/tc_tile_full -j 4``.

Changes to the flow
-------------------

Four stages follow the placement: ``cts``, ``route-global``,
``route-detail`` and ``final``, each from the database of the one before,
and ``gds`` streams ``final.def`` with the kit's cells merged in by KLayout.
From the clock tree on, every stage loads the SS and FF libraries as two
corners, repairs setup and hold at both, and reads the constraints with
``clock_tree_built`` set, so that the port budgets count from the tree's
mean arrival. The tile views now come from ``final.odb``, with extracted
wires and propagated clocks, one session for each corner.

The clock tree is built of BUFx12f alone, with clock wires estimated on M5,
``-max_skew`` at 30 ps and a clock slew limit of 60 ps at SS. In trials
without the slew limit, a tree that could also pick BUFx4 and BUFx8 put
BUFx4 at the leaves, each 53 to 67 ps late at SS, and spread the registers
over 42.8 ps. BUFx12f alone needed 54 buffers in place of 102 and spread
them over 35.8 ps. Each of the nine clock gates drives its flops through a
tree of its own (3 to 5 buffers behind each accumulator gate, 1 behind the
result gate). The stage would put a buffer behind a gate whose net the tree
builder left bare, and reports each gate.

The placed database had no port buffers, and sign-off's electrical check
wants a buffer between every switching port and the logic. The clock tree
stage therefore buffers the ports first (270 inputs and 36 outputs, BUFx2).

Hold at the pin registers
-------------------------

Right after the tree, the pin registers ``a_e1`` and ``b_e1`` missed hold
by up to 43 ps at SS. Their inputs have a minimum delay of 0 from the
register nearest the mean arrival, and they sit on leaves up to 26 ps later
than that register, which with 8 ps of uncertainty, an 11 ps hold time and
the 5% derates gives the miss. The port buffers take about half of it:

====================================  ====================  =================
figure (after the tree, SS)           without port buffers  with port buffers
====================================  ====================  =================
worst hold before repair (ps)         -43.0                 -23.4
hold buffers added at the tree        839                   574
====================================  ====================  =================

Global routing adds 161 more. The hold margin is 6 ps.

Extracted timing
----------------

The router's extraction reaches the timer only through a SPEF file. A first
detailed routing stage that timed straight after the extraction saw no wires
at all (FF hold -1.2 ps, SS latency 86 to 125 ps). The stage now writes the
SPEF and reads it once for each corner, and its figures lie within 10 ps of
sign-off's (below).

Results
-------

Setup and its TNS are at SS, latency and skew are over the register clock
pins with derates, and utilization is of the rows. The placement figures
come from the same run with ideal clocks at SS alone.

=========================  =========  ========  ============  ============  ========
figure                     placement  tree      global route  detail route  final
=========================  =========  ========  ============  ============  ========
WNS setup, SS (ps)         +89.8      +82.5     +85.5         +90.6         +90.6
TNS setup, SS (ps)         0          0         0             0             0
worst hold, SS (ps)        -7.7       +22.7     +26.1         +25.5         +25.5
worst hold, FF (ps)        -          +5.7      +7.4          +7.8          +7.8
latency, SS (ps)           -          129-160   126-160       119-153       119-153
skew, SS (ps)              -          31.1      33.4          33.7          33.7
latency, FF (ps)           -          76-95     74-96         70-89         70-89
skew, FF (ps)              -          19.2      22.5          18.9          18.9
utilization                52.2%      54.8%     55.2%         55.2%         55.2%
overflow (tracks)          -          -         0             -             -
DRC violations             -          -         -             0             0
=========================  =========  ========  ============  ============  ========

The tree and global route figures are timed on estimated wires, the last two
on extracted ones. Every cell is LVT. The final tile holds 14,069 cells of
2,185.3 um2, 84 of them clock buffers, and the routed wire is 58,700 um on
M2 to M6.

Global routing ended with no overflow. The fullest gcell, at (40.2, 48.2)
um, has 54 of its 63 tracks taken on M2 to M6 (86%), counting supply straps
and before the 25% adjustment, with M2 and M3 full there::

   overflow 0 tracks, worst gcell at (40.2, 48.2) um: 54 of 63 tracks (86%), M2 15/15, M3 15/15, M4 10/12, M5 9/12, M6 5/9

Only 27 of the 13,689 gcells are 80% full or more. Thirteen of them form a
column at x = 40 um from y = 40 to 57 um, and most of the others lie on the
rows of the M6 straps. Of the 265 cells within 7 by 10 um of the fullest
gcell, 250 belong to ``u_sum_round``, so the hot spot is the west edge of
the compressor tree, on the side that faces ``u_align``.
The placer put the compressor tree north-east of the tile's centre.

Times on 4 threads: floorplan to placement 13 s, tree 9 s, global route 7 s,
detailed route 6 s, fill and final views 4 s, GDS 14 s, the three views 17
s. The DEF came out the same in two runs; the GDS is written without dates,
so it does too.

Sign-off
--------

The full sign-off of ``final.def`` and ``final.gds`` ended with ``SIGNOFF
FAIL``. Of its checks 25 passed, gatesim and record failed, and frozen,
macros, antenna, rebuilt, levels, goals and faults had nothing to judge. It
took 45 minutes with 4 jobs, while other work shared the machine, and gave
a setup slack of +98.1 ps, a hold slack of +7.6 ps, 2,185.3 um2 of cells,
58,712 um of wire and 8.32 mW.

===========  ============  =================================================
check        result        cause
===========  ============  =================================================
gatesim      0 of 22       each of the 11 tests fails on the synthesized and
                           on the final netlist, from the first random start
                           and from all ones, and passes from the other two
                           random starts
record       error         ``runs/signoff.csv`` has no row for the tile
===========  ============  =================================================

Every gate-level failure comes at the first clock edge, before the bench's
reset, from an assertion in the top's RTL, which the bench runs around the
tile::

   [1000] %Error: tc_sequencer.sv:96: Assertion failed in siegenite_tc_tb.dut.u_sequencer: step-0 hold out of step
   [1000] %Error: tc_result_drain.sv:225: Assertion failed in siegenite_tc_tb.dut.u_result_drain: credit count lost
   [1000] %Error: tc_result_drain.sv:226: Assertion failed in siegenite_tc_tb.dut.u_result_drain: more than eight slots await a drain

These assertions are enabled by ``rst_n``, which comes from reset
synchronizers that can start released. The synthesized netlist fails in the
same way, so the layout is not the cause. The assertions need to wait for a
first reset, which is a change to the RTL or the bench. The RTL alone was
not run from such a start here. The record check needs a run with
``--record`` whose row is committed.

Notes of the passing checks: equiv and rtl compared with ``scan_en`` at 0
and without ``scan_out``, and 75 of the 8,195 compare points of rtl rest on
20,000 random cycles. The DRC deck ran on 36 of the 49 windows of the die.
The mutants check passed with three survivors (``u_align.finalist[8]``
stuck at 1, ``reset_n`` stuck at 1 and ``drain_valid_q`` stuck at 1 in
``tc_tile``).

Not done
--------

Not done in this run: any timing repair after detailed routing, the
shift-mode constraints in the layout stages (sign-off times them), the
project's own equivalence target on ``final.v`` (sign-off's equiv check
proved the final netlist), and a picture of the congestion map (the table
``route_global_gcells.tsv`` holds it). ``make check-floorplan`` and ``make
equiv-place`` passed on the rebuilt placement. The clock skew figures count
the derates, so they are wider than the tree's own. The count of rule
markers was seen to read 10 markers from a check of a layout with one cell
moved across its wires. A report with markers from the router itself was
not seen, because the router cleared every trial. The buffer that the tree stage would put behind a bare gate, and its stop
on a scan enable without a buffer tree, were not exercised, because no run
gave such a net. Running ``make top-place`` now routes the tile first,
which adds about a minute to it.

The routed tile is pictured in ``doc/images/tc_tile_final.png``, written by
``make readme-pictures``.
