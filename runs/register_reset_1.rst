Register block reset repair: the top laid out again and signed off
==================================================================

Commit ffd1b8a changed the register block (``tc_ahb_regs``) for two faults,
a fab reset that repeats a FLAGS clear and an asynchronous HRESETn that can
tear the STEPS transfer register or the clear mask (document "Design
review", S9 and S10). The block lives in the top, so the top was
synthesized and laid out again with the committed flow, once, and both
levels had whole sign-off runs. The tile's RTL did not change, and its
build came out byte for byte that of release 1.1 (final netlist sha256
starting ``e9492664be7fe246``, GDS ``5c48de54560f5ee2``). No earlier
layout had an ECO script or patch, so none was set aside.

Layout
------

``make top-gds THREADS=8`` rebuilt the top from synthesis through the
merged GDS (sha256 starting ``850da57aff3633f7``) in about three minutes of
stage time. The tree builder again chose the topology for deep trees
(message CTS-0995).

======================================  ==================  ==================
figure                                  siegenite_tc        this layout
                                        clock_3 (1.1)
======================================  ==================  ==================
synthesized cells, top's own            14,542              14,540
flops, top's own                        6,520               6,521
global placement overflow               0.1093              0.0944
global-route overflow (tracks)          5                   8
WNS setup, SS, flow (ps)                +114.7              +126.8
worst hold, FF, flow (ps)               +6.5                +5.3
hold buffers, final                     5,164               7,418
top cells, final                        44,925              46,758
======================================  ==================  ==================

The global route's worst gcell was at (118.3, 192.9) um with 73 of 72
tracks, and detailed routing ended with no violation. The hold buffers
(``make hold-classes DESIGN=siegenite_tc``) sit as before on the A and L2
input registers: port to A buffer 3,964, port to L2 2,478. The top's
``core_clk`` tree came out wider than release 1.1's: over the top's own
registers 278.8 to 327.2 ps at SS (skew 48.3 ps), over the level with
the tiles' pin registers 274.1 to 327.2 ps (skew 53.1 ps, against 45.7 ps
and a bound of 55.6 ps). Inputs are timed from the mean arrival, so the
wider spread asks for more hold buffers on the input registers that are
clocked late. The tree was not tuned back: this change is the register
block's repair alone.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the work tree at
commit ffd1b8a wrote and read back the hand-off views (``PASS:
handoff-readback: 24 steps``), ran the whole sign-off command on the tile
and then on the top, and ran the project's own checks of the routed
layouts. It took 91 minutes (rc 0), beside two DRC draws of the top. The
verdicts were::

   SIGNOFF PASS tc_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS siegenite_tc: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

``record`` wrote the figures of both runs to ``runs/signoff.csv``; the
tile's are those of tc_tile_signoff_4. In the table below these runs are
tc_tile_signoff_5 and siegenite_tc_signoff_6.

=====================================  ==================  ==================
figure                                 siegenite_tc        siegenite_tc
                                       signoff_5 (1.1)     signoff_6
=====================================  ==================  ==================
macro power at the workload (mW)       134.97              135.12
of it the sixteen tiles (mW)           108.89              108.89
the top's own cells (mW)               26.08               26.23
of it hold buffers (mW)                1.66                2.16
setup slack, SS (ps)                   +106.8              +123.8
hold slack, FF (ps)                    +6.1                +8.3
shift setup slack, SS (ps)             +557.5              +557.9
static IR drop, top (%)                1.09                1.12
placed cells, top                      44,926              46,758
cells of all levels                    245,214             247,046
wire length (um)                       843,454             842,664
tile: power (mW), setup, hold (ps)     6.806, +90.2, +8.1  6.806, +90.2, +8.1
=====================================  ==================  ==================

The hold buffers' share comes from ``make power-breakdown
DESIGN=siegenite_tc`` on the run. ``mutants`` caught 30 of 30 and 20 of 20
at the top; at the tile the two known survivors stay (run record "Tile
sign-off, first whole run"). ``coverage`` reached 505 of 506 lines and 241 of 245
branches at the top; the line left out is the register block's default
read case. The top's deck ran on 216 of the 1,080 windows and passed.

Own checks of the routed layouts
--------------------------------

All passed, and each bad case was rejected for every expected reason:

* scan shift through all 72 chains (653,247 values at the top, 32,532 in
  the tile alone); chain 7 now holds 84 ``fab_clk`` flops;
* the four-state reset check on the RTL and on the routed netlists;
* SLVT share 0.0% at both levels;
* the netlist run of the whole array, all 12 runs of the bench list;
* the timed tile runs and the timed scan shift at SS and FF (the tile is
  unchanged);
* flat against abstract timing over 300 paths: at most 0.34 ps worse for
  setup at SS and 0.32 ps for hold at FF;
* the clock reports: tile 118.8 to 136.0 ps with 17.2 ps of skew at SS, top
  274.1 to 327.2 ps with 53.1 ps at SS and 169.8 to 197.7 ps with 27.9 ps
  at FF, ``fab_clk`` 53.8 to 59.6 ps at SS.

The top's final timing report gives ``fab_clk`` +1,102.0 ps of setup at SS
(to ``ahb_hrdata[1]``) and +8.3 ps of hold at FF.
