Top sign-off, fifth whole run
=============================

``signoff run signoff/siegenite_tc.toml --record -j 12`` on the top of
"Top clock tree after the tile's pipeline change" (siegenite_tc_clock_3),
with the tile of "Tile pipeline and clock gates for power" and its whole
run tc_tile_signoff_4 under it, took 48 minutes beside DRC draws of both
levels::

   SIGNOFF PASS siegenite_tc: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   power_mw=134.97 setup_slack_ns=0.10678 hold_slack_ns=0.006077
   synth_cells=14542 cell_area_um2=6101.4 wire_length_um=8.4345e+05

``goals`` holds the frozen die outline, the throughput of 64 and the new
power goal of 144 mW. ``levels`` found the tile's run PASS on the same GDS
and RTL. The run wrote its figures to ``runs/signoff.csv``.

=====================================  ==================  ==================
figure                                 siegenite_tc        this run
                                       signoff 4 (1.0)
=====================================  ==================  ==================
macro power at the workload (mW)       160.5               134.97
of it the sixteen tiles (mW)           134.6               108.89
the top's own cells (mW)               25.94               26.08
setup slack, SS (ps)                   +91.4               +106.8
hold slack, FF (ps)                    +6.7                +6.1
shift setup slack, SS (ps)             +534.6              +557.5
static IR drop, top (%)                1.11                1.09
placed cells, top                      45,408              44,926
cells of all levels                    270,528             245,214
=====================================  ==================  ==================

The macro is 25.6 mW lower, all of it from the tiles. The top's own cells
rose by 0.14 mW: ``make power-breakdown DESIGN=siegenite_tc`` gives its
clock tree 3.22 mW against 3.00 (42 more clock buffers) and its buffers
19.37 mW against 19.18, with 586 fewer hold buffers (1.66 mW against 1.79)
and 526 more load buffers (5.23 against 4.83). The A and B broadcast
(3.97 and 3.82 mW), the L2 pass-through (2.70 mW) and the operand inputs
were not changed in release 1.1. The hold slack at FF spent 0.6 ps.

The deck ran on 216 of the 1,080 windows and found nothing outside the 15
stock rules; the windows that all the draws of release 1.1 cover are in
"DRC windows of release 1.1".
