Handshake define: the top laid out again and signed off
=======================================================

Commit 9093518 changed the register block (``tc_ahb_regs``) so that no
reset sets a CTRL or FLAGS request toggle to a value that the core has not
acknowledged (document "Design review", S11). A fab reset during which
CORE_IN_RESET is seen now asks the core to hold its side of both handshakes
at 0, and sets the toggles and acknowledges to 0 only once it sees the
hold. The block lives in the top, so the top was synthesized and laid out
again with the committed flow, and both levels had whole sign-off runs. The
tile's RTL did not change, and its build came out byte for byte that of
release 1.1 (GDS sha256 starting ``5c48de54560f5ee2``). No earlier layout
had an ECO script or patch, so none was set aside.

Cause and fix
-------------

Release 1.2 set both toggles to 0 at the second and later edges of such a
fab reset. A value sent less than one round trip earlier was then still in
the core's request synchronizer and echo, which have no reset, and its late
acknowledge was taken for that of the next value. The register block
testbench's new case (core held in reset at ``core_clk`` 250 MHz, CTRL = 0
sent at W0, a fab reset of four to six edges first sampled low two to four
fab cycles after W0, CTRL = 0 written at F, the toggle at either value,
STATUS read in every cycle from W1) failed 25 of its 54 cases on release
1.2's block::

   STATUS.BUSY in a core reset read as 0 at W1 + 2, 5.0 ns after the CTRL
   write that followed a fab reset, before its echo could arrive at 18.5 ns
   (reset first sampled low 2 fab cycles after a sent CTRL write, 4 edges
   long, CTRL request toggle 0 before that write)

The new block passes all 54, with BUSY first reading 0 at W1 + 17 to
W1 + 22. A second new case, with the core running while CORE_IN_RESET is
driven high, found that the hold made the clear acknowledge differ from an
acknowledged request for three fab cycles, so that FLAGS read 0 where both
flags were set. The fab side now masks the last clear's bits only while
that clear waits for its acknowledge (``clear_waiting_q``), and FLAGS reads
3 in all 18 cases. ``make regs-bench-bad`` rejects 20 faulty copies of the
block, among them the define without the hold and the mask without
``clear_waiting_q``.

Layout
------

``make top-gds THREADS=8`` rebuilt the top from synthesis through the
merged GDS in under two minutes. The first build failed the project's clock
report at SS: the tree builder kept back 49 ps of its 30 ps skew limit for
cells, legalizing and routing, and the top's registers were clocked 302.0
to 345.9 ps after the port, against the bound of 333.3 ps. Commit 3ec9b7a
sets the limit to the 59 ps that the builder asked for, which was the
better of two trial builds (the other, 10 ps, lost 60 ps of setup slack),
and the layout below is that build (GDS sha256 starting
``131d5666da795d7f``, siegenite_tc_regs_2).

======================================  ==================  ==================
figure                                  siegenite_tc        siegenite_tc
                                        regs_1 (1.2)        regs_2
======================================  ==================  ==================
synthesized cells, top's own            14,540              14,571
flops, top's own                        6,521               6,529
global placement overflow               0.0944              0.0958
global-route overflow (tracks)          8                   17
WNS setup, SS, flow (ps)                +126.8              +127.3
worst hold, FF, flow (ps)               +5.3                +7.6
hold buffers, final                     7,418               6,306
top cells, final                        46,758              48,999
======================================  ==================  ==================

The global route's worst gcell was at (15.7, 189.5) um with 73 of 72
tracks, at the west edge beside the spine, and detailed routing ended with
no violation. The hold buffers were not broken down by class in this run.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the work tree at
commit 3ec9b7a wrote and read back the hand-off views (``PASS:
handoff-readback: 24 steps``), ran the whole sign-off command on the tile
and then on the top, and ran the project's own checks of the routed
layouts. It took 35 minutes (rc 0), beside two DRC draws of the top. The
verdicts were::

   SIGNOFF PASS tc_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS siegenite_tc: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

``record`` wrote the figures of both runs to ``runs/signoff.csv``; the
tile's are unchanged. In the table below these runs are tc_tile_signoff_6
and siegenite_tc_signoff_7.

=====================================  ==================  ==================
figure                                 siegenite_tc        siegenite_tc
                                       signoff_6 (1.2)     signoff_7
=====================================  ==================  ==================
macro power at the workload (mW)       135.12              134.81
of it the sixteen tiles (mW)           108.89              108.89
the top's own cells (mW)               26.23               25.92
setup slack, SS (ps)                   +123.8              +124.9
hold slack, FF (ps)                    +8.3                +6.4
shift setup slack, SS (ps)             +557.9              +555.6
static IR drop, top (%)                1.12                1.07
placed cells, top                      46,758              49,000
wire length (um)                       842,664             840,880
tile: power (mW), setup, hold (ps)     6.806, +90.2, +8.1  6.806, +90.2, +8.1
=====================================  ==================  ==================

``mutants`` caught 29 of 30 and 19 of 20 at the top, above the bars of 85%
and 70%. Both survivors are in the new logic, and no test at the block's
ports can tell them from the design in a zero-delay simulation:

* the CTRL request synchronizer's clear stuck inactive. The echo is held at
  0 in the same cycles, and the request falls to 0 at the fab edge that
  withdraws the define request, so the synchronizer has sampled 0 for two
  core edges before the hold ends. The clear matters only where the two
  synchronizers resolve a cycle apart.
* ``clear_ack_seen_q`` set to 1 instead of 0 at the define. The same edge
  clears ``clear_waiting_q`` and the sends wait while the hold is seen, and
  the flop reloads 0 from the cleared synchronizer at the next edge, so the
  1 reaches neither FLAGS nor a send.

``coverage`` reached 530 of 531 lines and 254 of 258 branches at the top;
the line left out is the register block's default read case. At the tile
the two known mutant survivors stay (run record "Tile sign-off, first
whole run"). The top's deck ran on 216 of the 1,080 windows of the new GDS
and passed (121 of 180 in the spine, 47 of 208 in the channels, 15 of 116
at the margins, 33 of 576 over the tiles).

Own checks of the routed layouts
--------------------------------

All passed, and each bad case was rejected for every expected reason:

* scan shift through all 72 chains (653,439 values at the top, 32,532 in
  the tile alone); chain 7 now holds 88 ``fab_clk`` flops;
* the four-state reset check on the RTL and on the routed netlists;
* SLVT share 0.0% at both levels;
* the netlist run of the whole array, all 12 runs of the bench list;
* the timed tile runs and the timed scan shift at SS and FF (the tile is
  unchanged);
* flat against abstract timing over 300 paths: at most 0.26 ps worse for
  setup at SS and 0.36 ps for hold at FF;
* the clock reports: tile 118.8 to 136.0 ps with 17.2 ps of skew at SS, top
  273.7 to 324.7 ps with 51.0 ps at SS and 168.1 to 203.7 ps with 35.6 ps
  at FF, ``fab_clk`` 50.1 to 57.1 ps at SS.

The top's final timing report gives ``fab_clk`` +1,082.7 ps of setup at SS
(to ``ahb_hrdata[0]``) and +8.0 ps of hold at FF.

Not run
-------

The hand-off views were not compared with the routed databases again on
this top (run record "Hand-off views read back, second run"), and the hold
buffers' class and power breakdowns were not run.
