Top sign-off, fourth whole run
==============================

The whole sign-off command ran on the routed top with ``signoff run
signoff/siegenite_tc.toml --record -j 8`` in the work tree at commit
7c4ebd1, after the tile's second whole run (tc_tile_signoff_2) had passed
in the tile's default folder. The layout is attempt 1 of
siegenite_tc_clock_1 (scan order by clock gate), with the register block's
CTRL request and echo, and the bench has the clock-ratio cases. The run
took 65 minutes beside three other DRC runs, and the verdict was::

   SIGNOFF PASS siegenite_tc: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

It wrote 17 figures to ``runs/signoff.csv`` in place of the third run's::

   setup_slack_ns=0.091435 hold_slack_ns=0.00672 power_mw=160.54
   synth_cells=14533 cell_area_um2=6130.3 wire_length_um=840582
   timed_endpoints=37194 exceptions=8 excepted_endpoints=120

================================  ===========  ===========
figure                            third run    this run
================================  ===========  ===========
setup slack, SS (ps)              +98.3        +91.4
hold slack, FF (ps)               +5.9         +6.7
setup slack, shift, SS (ps)       +544.5       +534.6
power at the workload (mW)        159.1        160.5
static IR drop (%)                1.01         1.11
placed cells                      47,212       45,408
clock skew, sign-off (ps)         not kept     24.8
port registers from the mean      not kept     11.7 ps (limit 55.6)
================================  ===========  ===========

The power is at the typical corner with the bench's workload, and it
includes each of the sixteen tiles at the 8.413 mW of its own run: the
top's own cells take 25.9 mW (13.6 internal, 12.2 switching, 0.06
leakage). ``goals`` holds the frozen outline (295.488 x 355.050 um) and
passed. ``levels`` found the tile's passing run on the same GDS and RTL.
``excepted_endpoints`` rose from 108 to 120 with the new synchronizers of
the CTRL request, its echo and the counting-stopped level, which the
crossing constraints cover like the others.

Notes from the report that leave something out:

* ``drc``: the deck ran on 216 of the die's 1,080 windows; 201,626 markers in
  15 rules that stock blocks also break were not judged. The windows of
  this run and of further draws are counted in drc_coverage_1.
* ``lvs``: ASAP7 has no LVS deck; the metal and vias were traced to the
  cells' pins, and the tile was traced to its pins and not inside.
* ``power``: activity from a run without cell delays, so glitch power is
  left out.
* ``ir``: static, with ideal supplies on the 27 M9 pin shapes of each net.
* ``mutants``: 108 control mutants were set aside by rule and redrawn, each
  changing only idle pins, unused reads, the order of words or scan mode.
* ``equiv`` and ``rtl``: compared with ``scan_en`` at 0, so the 72 scan
  outputs are not compared.
