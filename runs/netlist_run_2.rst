Whole array on the routed netlists of release 1.1, every test
=============================================================

The netlist run of release 1.1 ran two of the bench's tests, ``workload``
and ``latency``. ``make netlist-run`` now runs each of the ten tests of
``tb/runs.txt`` at its first seed, and requires ``BENCH PASS`` in every log
besides the throughput and latency figures. This run used the routed
netlists of release 1.1 as the release run from a clean checkout wrote
them (sha256 starting ``23e46f17c8b8`` for the top and ``e9492664be7f``
for the tile), the tile's in all sixteen places, on zero-delay cell models
written from the kit's Liberty (86 cell types).

``make netlist-run THREADS=2`` passed in 3 min 29 s::

   PASS: netlist-run: workload numerics backpressure control flags core_reset fab_reset regmap latency soak on the final netlists
   PASS: netlist_run_bad: the check rejects its bad case for every expected reason

=============  ====  ===========  ====  ===============  ======
test           seed  result       sets  AHB transfers    time
                     beats
=============  ====  ===========  ====  ===============  ======
workload       1     112          14    209              6 s
numerics       2     912          114   1,036            15 s
backpressure   4     152          19    410              8 s
control        6     848          106   10,196           134 s
flags          7     104          13    181              7 s
core_reset     8     298          34    519              6 s
fab_reset      9     56           7     92               4 s
regmap         10    8            1     175              6 s
latency        11    32           4     276              6 s
soak           12    283          35    742              11 s
=============  ====  ===========  ====  ===============  ======

The figures were those of the RTL: 64.00 multiply-accumulates a cycle, a
result latency of 11 cycles and an L2 latency of 2. The bad case, with two
operand bits of one tile swapped, still fails on the missing ``BENCH
PASS``.

What was not run
----------------

The second seeds of ``numerics`` and ``backpressure`` (3 and 5) were not
run on the netlists. The cells have no delay, so the run shows the
netlists' function and not their timing, and the scan inputs are held at
0.
