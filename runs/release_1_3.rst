Release 1.3
===========

Release 1.3 is commit 77a0749 ("Release 1.3: the register block's
handshake define laid out and signed off at both levels"). It mends how the
register block defines its CTRL and FLAGS handshakes at power-up (document
"Design review", S11): a fab reset during which CORE_IN_RESET is seen asks
the core to hold its side of both handshakes at 0, and sets the request
toggles and acknowledges to 0 only once it sees the hold, so no reset takes
back a request in flight. The top was laid out again around release 1.1's
tile, with a clock tree skew limit of 59 ps (run record "Handshake define:
the top laid out again and signed off"). Outline, clocks, ports, the locked
limits and the testbench are those of release 1.2. Every run below started
from a clean clone of that commit, with an empty ``build/`` and the locked
limits and testbench beside the clone for the lock check. The commits
after it add this record, the DRC draws' record and the release commit in
the README and the integration notes. They change no file that a build
reads.

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt both levels,
wrote and read back the hand-off views (24 steps passed), ran the whole
sign-off command with ``--release`` on the tile and then on the top, and
ran the project's own checks of the routed layouts. It took 36 minutes (rc
0), with a CI run beside it for its first 10 minutes and two DRC draws of
the top beside it throughout. The GDS of both levels came out byte for
byte the same as in the work tree (sha256 starting ``131d5666da795d7f`` for
the top and ``5c48de54560f5ee2`` for the tile). The verdicts were::

   SIGNOFF PASS tc_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS siegenite_tc: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports were written with ``release`` true. ``record`` compared the
figures with ``runs/signoff.csv``, which the work tree's runs
tc_tile_signoff_6 and siegenite_tc_signoff_7 wrote, and passed at both
levels.

==========================================  ============  ============  ============  ============
power at the workload, typical corner       release 1.0   release 1.1   release 1.2   release 1.3
==========================================  ============  ============  ============  ============
tile                                        8.41 mW       6.81 mW       6.81 mW       6.81 mW
top's own cells                             25.9 mW       26.1 mW       26.2 mW       25.9 mW
macro, the sixteen tiles included           160.5 mW      135.0 mW      135.1 mW      134.8 mW
==========================================  ============  ============  ============  ============

The figures of the release run are those of the work tree: the tile at
6.806 mW, +90.2 ps of setup at SS and +8.1 ps of hold at FF; the macro at
134.81 mW, +124.9 ps and +6.4 ps. The top's deck ran on the same 216
windows as the work tree's run and passed.

The own checks that followed all passed: scan shift through the 72 chains
of the routed netlists (653,439 values compared at the top, 32,532 in the
tile alone), the four-state reset simulation on the RTL and the routed
netlists, the SLVT share (0.0% at both levels), the netlist run of the
whole array (all 12 runs of the bench list), the timed tile runs and the
timed scan shift at SS and FF, flat timing (+0.26 ps setup at SS, +0.36 ps
hold at FF over 300 paths), and the clock reports of both levels at SS and
FF. Each bad case was rejected for every expected reason
(``scan_shift_swapped``, ``scan_shift_broken``, ``reset_x_bad``,
``reset_x_netlist_bad``, ``vt_share_bad``, ``drc_windows_bad``,
``netlist_run_bad``, ``timed_bad``, ``timed_scan_bad``).

CI from a clean clone
---------------------

``HOME=$(mktemp -d) .ci/run`` ran in another fresh clone of the same commit,
with an empty build folder and an empty home folder, beside the release
run. It installed its packages and ran ``make ci``, the README's test
command, which passed in 9 min 56 s from start to end, 593 s of them in
``make ci``::

   ci: took 593 s
   20 passed, 0 failed

The run shared the machine with the release run and two DRC draws, so its
time is not a measure of the project alone.

What stays open
---------------

The top's DRC draws on the new GDS are in "DRC windows of release 1.3":
555 of its 1,080 windows are checked, and 525 are not.
The hand-off views were not compared with the routed databases again.
``signoff/pending`` is empty, and the project holds no pending list for the
locked testbench.
