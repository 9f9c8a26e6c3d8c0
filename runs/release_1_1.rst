Release 1.1
===========

Release 1.1 is commit 3973800 ("Release 1.1: power per level before and
after, figures and integration notes"). It lowers the power at the
sustained workload: the tile's pipeline change and its sized clock gates
(run records "Tile pipeline and clock gates for power" and "Top clock tree
after the tile's pipeline change"), with function, outline, clocks, ports,
the locked limits and the testbench of release 1.0. Every run below started
from a clean clone of that commit, with an empty ``build/`` and the locked
limits and testbench beside the clone for the lock check. The commits
after it add this record and the DRC draws' record, the pictures of the
released layouts, a paragraph on the tile's clock balance in the floorplan
document, and the release commits in the README and the integration notes.
They change no file that a build reads.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt both levels,
wrote and read back the hand-off views, ran the whole sign-off command with
``--release`` on the tile and then on the top, and ran the project's own
checks of the routed layouts. It took 106 minutes (rc 0), with a CI run
beside it for the first 22 minutes and DRC draws of both levels
throughout. The GDS of both levels came out byte for byte
the same as in the work tree (sha256 starting ``be2b40a45a2fbc12`` for the
top and ``5c48de54560f5ee2`` for the tile). The verdicts were::

   SIGNOFF PASS tc_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS siegenite_tc: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports were written with ``release`` true. ``record`` compared the
figures with ``runs/signoff.csv``, which the work tree's runs
tc_tile_signoff_4 and siegenite_tc_signoff_5 wrote, and ``goals`` holds the
frozen outlines and the power goals at both levels.

==========================================  ============  ============
power at the workload, typical corner       release 1.0   release 1.1
==========================================  ============  ============
tile                                        8.41 mW       6.81 mW
top's own cells                             25.9 mW       26.1 mW
macro, the sixteen tiles included           160.5 mW      135.0 mW
==========================================  ============  ============

The figures of the release run are those of the work tree: the tile at
6.806 mW, +90.2 ps of setup at SS and +8.1 ps of hold at FF, IR drop
0.34%; the macro at 134.97 mW, +106.8 ps and +6.1 ps, IR drop 1.09%.

The own checks that followed all passed: scan shift through the 72 chains
of the routed netlists (653,232 values compared at the top, 32,532 in the
tile alone), the four-state reset simulation on the RTL and the routed
netlists, the SLVT share (0.0% at both levels), flat timing (+0.21 ps setup
at SS, +0.28 ps hold at FF over 300 paths), and the clock reports of both
levels at SS and FF (top 279.7 to 325.4 ps with 45.7 ps of skew at SS, tile
118.8 to 136.0 ps with 17.2 ps). Each bad case was rejected for every
expected reason (``scan_shift_swapped``, ``scan_shift_broken``,
``reset_x_bad``, ``reset_x_netlist_bad``, ``vt_share_bad``,
``netlist_run_bad``).

Netlist run of the whole array
------------------------------

``make checks CHECK_STAGE=final``, part of the target, ran ``make
netlist-run`` on the routed top with the routed tile in all sixteen places,
on zero-delay cell models from the kit's Liberty, in the team's simulator::

   FIGURE fp32_macs_per_cycle 64.00
   PASS: workload on the netlists
   FIGURE result_latency_cycles 11
   FIGURE l2_latency_cycles 2
   PASS: latency on the netlists
   PASS: netlist-run: workload latency on the final netlists
   PASS: netlist_run_bad: the check rejects its bad case for every expected reason

Each test's log ends with ``BENCH PASS``. The run is zero-delay, with one
seed of each test.

Hand-off views
--------------

``make handoff`` wrote every view, the shift-mode views at SS and FF among
them, and ``make handoff-readback`` read each back::

   PASS: handoff-readback: 24 steps, 165 warnings, summary in build/readback/summary.txt

The warnings are of the kinds listed in "Hand-off views read back, second
run". The views and their sums, from ``build/handoff/SHA256SUMS``:

=============================================  ============  ================
view                                                  bytes  sha256 starts   
=============================================  ============  ================
``siegenite_tc/siegenite_tc.gds``               106,877,922  be2b40a45a2fbc12
``tc_tile/tc_tile.gds``                          19,926,074  5c48de54560f5ee2
``siegenite_tc/siegenite_tc.lef``                   797,775  a4e5a65615f63bff
``tc_tile/tc_tile.lef``                              78,873  319878d634312428
``siegenite_tc/siegenite_tc.v``                   4,892,029  23e46f17c8b85578
``tc_tile/tc_tile.v``                             2,177,389  e9492664be7fe246
``siegenite_tc/siegenite_tc.spef``               85,664,458  e84459a44f18a721
``siegenite_tc/siegenite_tc_ff.spef``            85,664,457  f3b3537a6d964c1b
``siegenite_tc/siegenite_tc_ss.spef``            85,664,458  e84459a44f18a721
``siegenite_tc/siegenite_tc_tt.spef``            85,664,459  a5160583c285b509
``tc_tile/tc_tile.spef``                         10,882,652  f91460ead52d1a96
``siegenite_tc/siegenite_tc_ff.lib``              7,422,630  26d9310447884ed7
``siegenite_tc/siegenite_tc_ff_shift.lib``        7,422,573  540288b794e4ecd9
``siegenite_tc/siegenite_tc_ss.lib``              7,580,366  d568b5a6c4d9c27f
``siegenite_tc/siegenite_tc_ss_shift.lib``        7,580,930  dd67709feba8c3ea
``siegenite_tc/siegenite_tc_tt.lib``              7,673,467  45b7a78a9c3050df
``tc_tile/tc_tile_ff.lib``                          794,262  e3ebdf3aeeb2b7cf
``tc_tile/tc_tile_ff_shift.lib``                    794,249  ab6a50c52060f83f
``tc_tile/tc_tile_ss.lib``                          771,930  98be7a6b8dd3f96a
``tc_tile/tc_tile_ss_shift.lib``                    771,934  6dfc7aa074f81d9c
``tc_tile/tc_tile_tt.lib``                          784,220  a9b86459d132f081
``siegenite_tc/siegenite_tc_func.sdc``            1,237,544  ffa3b25e5d8a0339
``siegenite_tc/siegenite_tc_shift.sdc``           1,237,688  fa239db48896427a
``tc_tile/tc_tile_func.sdc``                        143,262  4d8d3cfd9503005d
``tc_tile/tc_tile_shift.sdc``                       143,271  1ec2f83f44a0a408
=============================================  ============  ================


CI
--

``HOME=$(mktemp -d) .ci/run`` in another clean clone of the same commit,
with an empty home folder, installed its packages and ran ``make ci``: 17
passed, 0 failed, in 1,321 s (22 minutes), beside the sign-off run above
and the DRC draws. The longest steps were the top's function sign-off
(1,321 s, in the background), the tile's (932 s, in the background), the
top's early sign-off (273 s) and the tile's (179 s).

DRC windows
-----------

The release run's own draws, on the same GDS as the work tree's, are the
default ones of the whole runs tc_tile_signoff_4 and siegenite_tc_signoff_5
again. With the extra draws on these layouts, every one of the tile's 49
windows and 320 of the top's 1,080 have been checked (155 of 180 in the
spine, 77 of 208 in the channels, 32 of 116 at the margins and 56 of 576
over the tiles), and each draw passed the deck. The other 760 windows of
the top have not been checked. Run record "DRC windows of release 1.1" has
the draws and the map.

After the release run, twelve more draws of the top on the same GDS, each of
which passed the deck, raised the top's count to 754 of 1,080 (179 of 180
in the spine, 159 of 208 in the channels, 93 of 116 at the margins and 323
of 576 over the tiles). 326 windows of the top remain unchecked. Run record
"DRC windows of release 1.1", section "Top, draws after the release run",
has them.

Fourteen more draws of the top, on the same GDS built again byte for byte
from the committed sources, each of which passed the deck, raised the count
to 975 of 1,080 (all 180 in the spine, 193 of 208 in the channels, 108 of
116 at the margins and 494 of 576 over the tiles). 105 windows of the top
remain unchecked. Run record "DRC windows of release 1.1", section "Top,
draws on the rebuilt GDS", has them.

Fifteen more draws on that GDS, each of which passed the deck, raised the
count to 1,052 of 1,080 (all 180 in the spine, 203 of 208 in the channels,
114 of 116 at the margins and 555 of 576 over the tiles). 28 windows of the
top remain unchecked. Run record "DRC windows of release 1.1", section "Top,
more draws on the rebuilt GDS", has them.
