Release 1.0
===========

Release 1.0 is commit ff96101 ("Release 1.0: figures, integration notes and
DRC coverage"). Every run below started from a clean clone of that commit,
with an empty ``build/`` and the locked limits beside the clone for the lock
check.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt both levels,
wrote and read back the hand-off views, ran the whole sign-off command with
``--release`` on the tile and then on the top, and ran the project's own
checks of the routed layouts. It took 99 minutes (rc 0), with a CI run beside it
for the first 18 minutes. The GDS of both levels came out byte for byte the
same as in the work tree (sha256 starting ``5ba432aadf93`` for the top and
``67559c675844`` for the tile). The verdicts were::

   SIGNOFF PASS tc_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS siegenite_tc: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports were written with ``release`` true. The figures agree with
``runs/signoff.csv`` within 2% (``record`` passed at both levels), and
``goals`` holds the frozen outlines at both levels. The own checks that
followed all passed: scan shift through the 72 chains of the routed
netlists, the four-state reset simulation on the RTL and the routed
netlists, the SLVT share, the netlist run, flat timing (+0.43 ps setup at
SS, +0.38 ps hold at FF over 300 paths), and the clock reports of both
levels at SS and FF. Each bad case was rejected for every expected reason
(``scan_shift_swapped``, ``scan_shift_broken``, ``reset_x_bad``,
``reset_x_netlist_bad``, ``vt_share_bad``, ``netlist_run_bad``).

Netlist run of the whole array
------------------------------

``make checks CHECK_STAGE=final``, part of the target, ran ``make
netlist-run`` on the routed top with the routed tile in all sixteen places,
on zero-delay cell models from the kit's Liberty, in the team's simulator::

   FIGURE fp32_macs_per_cycle 64.00
   PASS: workload on the netlists
   FIGURE l2_latency_cycles 2
   PASS: latency on the netlists
   PASS: netlist-run: workload latency on the final netlists
   PASS: netlist_run_bad: the check rejects its bad case for every expected reason

Each test's log ends with ``BENCH PASS``. The run is zero-delay, with one
seed of each test.

Hand-off views
--------------

``make handoff`` wrote every view, and ``make handoff-readback`` read each
back (18 steps passed, 117 warnings, all from the kit's Liberty files and
from the wrappers' unused inputs, as in handoff_readback_1). The views and
their sums, from ``build/handoff/SHA256SUMS``:

=======================================  ============  ================
view                                            bytes  sha256 starts   
=======================================  ============  ================
``siegenite_tc/siegenite_tc.gds``         108,117,382  5ba432aadf934b13
``tc_tile/tc_tile.gds``                    20,717,252  67559c675844cbef
``siegenite_tc/siegenite_tc.lef``             804,570  8f09a3942d8ed250
``tc_tile/tc_tile.lef``                        78,664  9019091918b25cc5
``siegenite_tc/siegenite_tc.v``             4,930,639  fd0926fad0b86f65
``tc_tile/tc_tile.v``                       2,456,095  23edc9fc3b000a4d
``siegenite_tc/siegenite_tc.spef``         85,812,351  71cd702e3041a6ff
``siegenite_tc/siegenite_tc_ff.spef``      85,812,351  d698823ab9b69be5
``siegenite_tc/siegenite_tc_ss.spef``      85,812,351  71cd702e3041a6ff
``siegenite_tc/siegenite_tc_tt.spef``      85,812,351  77d92002c3b1d309
``tc_tile/tc_tile.spef``                   12,122,819  fcd4c053cf825376
``siegenite_tc/siegenite_tc_ff.lib``        7,428,698  c5cfd6de1db3649d
``siegenite_tc/siegenite_tc_ss.lib``        7,611,572  ec9ef18ad0868d4b
``siegenite_tc/siegenite_tc_tt.lib``        7,681,142  83d95dba54df0153
``tc_tile/tc_tile_ff.lib``                    794,508  c367412c155a4426
``tc_tile/tc_tile_ss.lib``                    786,757  86252178dd2f340d
``tc_tile/tc_tile_tt.lib``                    795,458  d993b6cca8492297
``siegenite_tc/siegenite_tc_func.sdc``      1,259,720  00191eb7254ae8d3
``siegenite_tc/siegenite_tc_shift.sdc``     1,259,864  6db89486376a2c77
``tc_tile/tc_tile_func.sdc``                  133,470  9157e197ff2c4a1a
``tc_tile/tc_tile_shift.sdc``                 133,479  e48eb4c90d294722
=======================================  ============  ================

CI
--

``env -i PATH=$PATH HOME= CI=true bash .ci/run`` in another clean clone of
the same commit installed its packages and ran ``make ci``: 17 passed, 0
failed, in 1,097 s (18 minutes), beside the sign-off run above. The longest
steps were the top's function sign-off (1,097 s, in the background), the
tile's (814 s, in the background), the own checks (323 s) and the top's
early sign-off (255 s). An earlier CI run at commit 7c4ebd1 took 982 s.
