Whole array on the routed netlists of release 1.1, every run of the list
=========================================================================

Run record "Whole array on the routed netlists of release 1.1, every test"
ran each test of ``tb/runs.txt`` at its first seed. ``make netlist-run`` now
reads every line of that list as one run of a test and a seed, 12 runs in
all, and the logs are named ``TEST_sSEED.log``. A line of the list in any
other shape fails the target before anything runs, and so does an empty
list.

This run used routed netlists rebuilt from the committed sources on another
machine, with ``make DESIGN=tc_tile gds`` and ``make DESIGN=siegenite_tc
gds`` (``THREADS=8``). They came out byte for byte those of release 1.1
(sha256 starting ``23e46f17c8b85578`` for the top and ``e9492664be7fe246``
for the tile), and the top's GDS too (``be2b40a45a2fbc12``). The tile's
netlist stands in all sixteen places, on zero-delay cell models written
from the kit's Liberty (86 cell types).

``make netlist-run THREADS=2`` passed in 53 s, beside four DRC draws::

   PASS: netlist-run: 12 runs (workload:1 numerics:2 numerics:3 backpressure:4 backpressure:5 control:6 flags:7 core_reset:8 fab_reset:9 regmap:10 latency:11 soak:12) on the final netlists
   PASS: netlist_run_bad: the check rejects its bad case for every expected reason

=============  ====  ===========  ====  ===============  ======
test           seed  result       sets  AHB transfers    time
                     beats
=============  ====  ===========  ====  ===============  ======
workload       1     112          14    209              2 s
numerics       2     912          114   1,036            5 s
numerics       3     912          114   768              3 s
backpressure   4     152          19    410              3 s
backpressure   5     144          18    266              2 s
control        6     848          106   10,196           20 s
flags          7     104          13    181              2 s
core_reset     8     298          34    519              2 s
fab_reset      9     56           7     92               2 s
regmap         10    8            1     175              2 s
latency        11    32           4     276              2 s
soak           12    283          35    742              4 s
=============  ====  ===========  ====  ===============  ======

Each log ends with ``BENCH PASS``. The workload gave 64.00
multiply-accumulates a cycle and the latency test a result latency of 11
cycles and an L2 latency of 2, as on the RTL.

The target was also seen to fail. A list with one extra line
``+test=workload +seed=13 +extra=1`` stopped it with ``FAIL: netlist-run:
/tmp/badruns.txt holds '1' lines that are not a run of one test and seed,
and 12 runs``. A list holding only ``+test=nosuch +seed=1`` failed on the
missing ``BENCH PASS``. The bad case, with two operand bits of one tile
swapped, still fails with ``FAIL: workload:1: no line 'BENCH PASS'``.

What was not run
----------------

The cells have no delay, so the run shows the netlists' function and not
their timing, and the scan inputs are held at 0. Timing is sign-off's and
the own flat timing check's.
