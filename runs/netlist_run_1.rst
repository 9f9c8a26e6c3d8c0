Whole array on the routed netlists, first run
=============================================

This run simulated the top's routed netlist with the tile's routed netlist
in all sixteen tile places, under the top testbench ``tb/siegenite_tc_tb.sv``.
The cells ran as zero-delay models written from the kit's LVT, SLVT and RVT
Liberty at the SS corner by ``scripts/cell_models.py`` (79 cell types). The
tests were ``workload`` and ``latency`` with the plusargs of
``tb/runs.txt`` (``+test=workload +seed=1`` and ``+test=latency +seed=11``).
The bench holds ``scan_en`` and ``scan_in`` at 0, and neither netlist has
power pins, so the bench and the netlists ran as they are.

You run it with ``make netlist-run``. It reads ``build/siegenite_tc/final.v``
and ``build/tc_tile/final.v`` and never starts a layout run for them.
``NETLIST_STAGE=place`` takes the placed netlists instead, ``NETLIST_TOP`` and
``NETLIST_TILE`` name other files, and ``NETLIST_MODELS=kit`` takes the kit's
own cell Verilog. A test passes only if the simulator exits with 0, the log
holds no error report, no ``ERROR at`` line and no ``BENCH FAIL``, and it
holds ``BENCH PASS`` and its figure line exactly. ``make checks`` runs the
target and its bad case at the stage of ``CHECK_STAGE``.

Netlists
--------

=========  ===========================================  ================
netlist    source                                       sha256 (start)
=========  ===========================================  ================
top        final stage of a build of commit 9ec3b8a in  ``4fba3c6a6e93``
           this branch's build folder (``make
           top-final THREADS=4``)
tile       final stage of the build that also wrote     ``23edc9fc3b00``
           the 7a368cb top, copied unchanged (the
           tile's RTL is the same in both commits)
=========  ===========================================  ================

Results
-------

Both tests passed in 20 s on 4 threads (cell models 6 s, workload 6 s,
latency 8 s)::

   FIGURE fp32_macs_per_cycle 64.00
   BENCH PASS
   FIGURE l2_latency_cycles 2
   BENCH PASS
   PASS: netlist-run: workload latency on the final netlists

==============================  ===========  ========  ========  ======
netlists                        cell models  workload  latency   time
==============================  ===========  ========  ========  ======
routed, 9ec3b8a top             Liberty      pass      pass      20 s
routed, 9ec3b8a top             kit Verilog  pass      pass      5 s
placed top, placed tile         Liberty      pass      pass      16 s
routed, 7a368cb top             Liberty      fail      fail      18 s
==============================  ===========  ========  ========  ======

Bad case
--------

``make netlist-run-bad`` swaps ``op_a[12]`` and ``op_a[13]`` in a renamed
copy of the tile's netlist and places the copy at ``u_tile_2_1`` only. The
workload test then failed in 7 s, and every mismatching lane was that
tile's::

   set 0 slot 7 tile (2,1): got 3cf05432, model 3cf0543a
   FAIL: workload: no line 'BENCH PASS'
   PASS: netlist_run_bad: the check rejects its bad case for every expected reason

The throughput figure still read 64.00 in this run, so the figure alone
would not have caught the fault. The target requires ``BENCH PASS`` as well.

Failures and gaps
-----------------

The routed top of commit 7a368cb (sha256 starting ``fd0926fad0b8``), which
carries the new register block, fails both tests with three and two reads
like this one::

   ERROR at 28.100 ns: STATUS.BUSY reads 0 while ENABLE is set, a set is open or a CTRL write or fab reset is recent

The RTL of the same commit fails with the same errors at the same times in
the simulator, and in Verilator at the first of them. The netlist follows
its RTL, and the bench and the new register block disagree on BUSY after
a CTRL write. The bench was then brought to the interface
document's CTRL request and echo (commit e0194f2), and the run was repeated.

Second run
----------

``make netlist-run`` on the same routed top (sha256 starting
``fd0926fad0b8``, rebuilt byte for byte the same at the later commits) and
the routed tile (``23edc9fc3b00``),
with the bench of e0194f2, passed in 23 s on 2 threads::

   FIGURE fp32_macs_per_cycle 64.00
   BENCH PASS
   FIGURE l2_latency_cycles 2
   BENCH PASS
   PASS: netlist-run: workload latency on the final netlists

``make netlist-run-bad`` rejected the tile with two operand bits swapped in
place (2,1) (``FAIL: workload: 34 errors reported``).

The run is zero delay and checks no timing. It reads no SDF and no
parasitics, and the models have no timing checks. Only two of the bench's
twelve tests ran, with one seed each, and scan mode was not run. With the
kit's Verilog, the placed tile took about two minutes a test against 3 s
on the routed one. The cause was not looked into.
