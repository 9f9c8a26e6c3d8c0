Timed run of the routed tile
============================

``make tile-timed`` (doc/verification.rst, section "Timed run of the routed
tile") ran the tile testbench on release 1.1's routed tile with the delays
of its cells and extracted wires, at commit 71df391. The tile was the one
rebuilt from the committed sources with ``make DESIGN=tc_tile gds``
(``THREADS=8``): its netlist's sha256 starts ``e9492664be7fe246``, as in
release 1.1, and the views' SPEF files read at SS and FF start
``f91460ead52d1a96`` and ``3e7203aceb02e697``.

Both corners
------------

``make tile-timed THREADS=1`` took 7 min 42 s, beside five DRC draws of the
top, and ``make tile-timed-bad THREADS=1`` 48 s beside it:

======  ======  ====================  ===============  ============  =======  =============
corner  delays  clock arrival at the  input delay      output delay  results  failed timing
                budgets' reference    after the        after the              checks
                pin                   falling edge     routed pins
======  ======  ====================  ===============  ============  =======  =============
SS      late    137.94 ps             360.14 ps        84.26 ps      5,585    0
FF      early   68.85 ps              291.05 ps        153.35 ps     5,585    0
======  ======  ====================  ===============  ============  =======  =============

Each corner ran 20,000 random cycles at seed 1 (18,748 clock periods of
1,111 ps), and the bench checked 5,585 results, all of them right: 4,162
finite, 150 zero, 901 infinite and 372 NaN, the same traffic at both
corners. The delays reached all 12,518 cells, and every cell delay, wire
delay and timing check of the SDF file was applied (the simulator's report
lines are in tools/README.rst, section "Timed run"). The target printed
``PASS: timed run ss of the routed tile`` and ``PASS: timed run ff of the
routed tile``.

The bad case, the same SS run with the clock at 800 ps (input delay 297.94
ps, output delay 22.06 ps) over 3,000 cycles, failed as it must: 1,565
timing checks failed on 221 flops, the bench found 163 of 869 results
wrong, and the target printed ``PASS: timed_bad: the check rejects its bad
case for every expected reason``. Before the wires to the output ports were
applied, the first run's annotation held 37,404 of the 37,440 wire delays,
and the check was seen to reject that report line.

Scan shift
----------

``make tile-timed-scan tile-timed-scan-bad THREADS=1`` took 37 s at commit
bf6ef0e, with the same SDF files written again from the functional
constraints. At SS and at FF the shift bench of ``check-scan`` shifted 602
times through the 4 chains and 2,008 flops at 100 MHz with ``scan_en`` at 1,
compared 32,532 values, all of them right, and no timing check failed:
``PASS: timed scan shift ss of the routed tile`` and ``PASS: timed scan
shift ff of the routed tile``. The FF run is the one that holds the
chains' hold: every flop's scan input changes from its neighbour's output
shortly after the clock edge, with the early delays of the clock tree and
the wires.

In the bad case the clock wire of ``a_e1[7]`` (chain 0, flop 1) took 600 ps
at FF. The flop then took its neighbour's new bit at the same edge, and
3,975 of the 32,532 values were wrong, so the target printed ``PASS:
timed_scan_bad: the check rejects its bad case for every expected reason``.
No timing check failed there: the late edge comes well after the new bit,
not inside the hold window.

Clock period at SS
------------------

The same SS run, over 5,000 cycles at seed 1, with the clock at shorter
periods (``TIMED_PERIOD_PS``, the port budgets scaled with it), each on one
thread:

=========  =================  ========================================================
period     results wrong      failed timing checks
=========  =================  ========================================================
1,000 ps   0 of 1,515         none
950 ps     0 of 1,515         none
925 ps     0 of 1,515         none
912 ps     3 of 1,515         18, on ``u_sum_round/leading_zeros_e7[0]`` and ``[2]``
900 ps     11 of 1,515        51, on ``u_sum_round/leading_zeros_e7[0]`` to ``[3]`` and ``[5]``
=========  =================  ========================================================

Every failed check was a setup or hold check of the E7 leading-zero count.
The timer of the layout, in a session on the same database, SPEF and
constraints at SS, puts the tile's worst setup slack on the same flops:
80.06 ps at ``leading_zeros_e7[1]`` and 83.72 ps at ``[0]``, then 96.37,
114.96 and 117.69 ps at ``[2]``, ``[3]`` and ``[5]``. Without the 33 ps of
uncertainty, that slack would run out at about 998 ps, while the timed run
passed at 925 ps and failed at 912 ps. The run reads 73 to 86 ps less of
the path than the timer does, for three reasons:

- its traffic need not carry through the longest chain of the E6 to E7
  path, seven full adders deep;
- the kit's Verilog model times a full adder's sum from its inputs, while
  the timer adds the carry-to-sum arc (93.9 ps on the last adder of the
  path to ``[0]``), and the SDF file cannot hold those arcs;
- it takes one delay for the launching and the capturing clock, where the
  timer takes the late one for the launch and the early one for the capture
  (8.7 ps after common path credit).

The run therefore shows the routed tile's function with its delays, and
that its worst paths are where static timing says they are. It is not a
measure of slack; sign-off's timing is.

What was not run
----------------

Hold at the tile's inputs (the minimum budget of 0 ps), ``scan_in``
against its budgets, the capture cycles of scan, TT, other seeds and the
bench's full 300,000 cycles were not run. The top and
the whole array were not timed: the top-level testbench drives and reads
its pins 0.25 ns after each clock edge, before the top's clock tree has
clocked its registers. Which 2,008 pairs of setup and hold limits the
simulator found it could not both keep, when it shifted the delayed nets
for negative limits, was not looked into.
