Tile pipeline and clock gates for power
=======================================

The power breakdown of release 1.0 (run record "Power breakdown of release
1.0") put 42% of the tile's 8.41 mW in clocking and 3.12 mW in ``u_align``,
whose registers held the twelve 16-bit products and their exponents again
at E4 while the largest exponent was found, and the thirteen aligned terms
at their widest (38 bits) at E6. This run changes the pipeline at those two
places, keeps the results at the ports and registers as they were, and
lays the tile out again in its frozen outline.

Changes
-------

- The largest product exponent is found in E3, while the products are
  formed. A low part is non-zero only for a normal operand and lies at
  least 7 binades below its high part, so the largest of the twelve is
  that of a hi x hi product, and a tree of three comparisons over four
  exponents finds it. E4 then compares it with the accumulator's exponent,
  forms both candidate shift distances while the accumulator is read, and
  does the first alignment level. The stage that only waited is gone:
  379 flops.
- The carry-save tree is registered after its third level, where five rows
  remain. The register holds only the bits that can be non-zero (164 of
  them, found by following which bits each level can set), and of the
  constant row only the count of negative terms, in place of the 512 bits
  of aligned terms, signs and count that E6 held.
- The accumulator is written at E8 instead of E9. The top's drain schedule
  is unchanged, so the drain read still follows the last write, and the
  block's ports see the same results in the same cycles.
- The floorplan holds the frozen core side (``frozen_core_side``), so the
  smaller netlist leaves the rows 44% full rather than shrink the tile.
- The nine clock gates are sized to ICGx3 before the tree is built, and
  the tree's skew limit is 10 ps instead of 30. The reason is the top's
  clock tree (run record "Top clock tree after the tile's pipeline
  change"): with ICGx1 gates the gated accumulator entries came 14 to 18 ps
  after the other registers, and the top's tree, which balances against
  the tile's earliest and latest clock paths, came 45 ps later for it.

The tile bench now writes at seven edges after the pins (it checked eight
before), and its run of 100,000 cycles passed (27,874 results). The locked
top-level bench passed all twelve runs on the new RTL before layout
(``signoff run --only lock,design,bench``, 349 s).

Attempts on the tile's clock tree
---------------------------------

The tile's clock network was 1.03 mW of 8.41, 84 BUFx12f. Each attempt was
judged on the routed tile with ``make power-estimate`` (activity of the
workload, extracted wires), which read 8.50 mW on release 1.0's tile.

=========================================  =========  ==========  =========  =====
layout, new RTL                            tile (mW)  clock tree  setup SS   kept
=========================================  =========  ==========  =========  =====
BUFx12f tree, skew limit 30 ps               6.807      0.755      +80.4 ps  no
buffers BUFx4 to BUFx12f                     6.787      0.747      +72.0 ps  no
spare setup slack given to smaller cells     6.800      0.755      +56.3 ps  no
ICGx3 gates, skew limit 10 ps                6.878      0.777      +80.1 ps  yes
=========================================  =========  ==========  =========  =====

The clock network's power is mostly the switching of its wires and clock
pins, which the buffer sizes do not change, so letting the tree builder
choose smaller buffers saved 0.008 mW, and ``repair_timing
-recover_power`` 0.007 mW for 24 ps of setup. Neither was kept. The sized
gates cost 0.07 mW a tile by the estimate and are kept for the top's tree.

Results
-------

=======================================  ===============  ===============
figure                                   release 1.0      this run
=======================================  ===============  ===============
cells after synthesis                    12,943           11,568
flops                                    2,721            2,008
cell area after synthesis (um2)          1,857            1,605
rows filled after the scan swap          51.9%            44.2%
rows filled, routed                      55.2%            47.2%
global-route overflow                    0                0
worst gcell                              (40.2, 48.2) um  (24.2, 45.9) um
                                         54 of 63 tracks  56 of 63 tracks
hold buffers                             740              691
clock buffers                            84               75
power, sign-off (mW)                     8.41             6.81
setup slack, sign-off, SS (ps)           +98.1            +90.2
hold slack, sign-off, FF (ps)            +7.6             +8.1
=======================================  ===============  ===============

The first layout of the new RTL (BUFx12f tree, ICGx1 gates) went through a
whole sign-off run, which passed every check but ``record``, whose figures
had moved: 6.737 mW, setup +89.7 ps, hold +2.9 ps.

The laid tile's whole run, ``signoff run signoff/tc_tile.toml --record``
(tc_tile_signoff_4, 23 minutes on 12 cores beside DRC draws), passed::

   SIGNOFF PASS tc_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   power_mw=6.8056 setup_slack_ns=0.090178 hold_slack_ns=0.008066
   synth_cells=11568 cell_area_um2=1868.3 wire_length_um=52132

``goals`` holds the frozen outline and the new power goal of 7.4 mW.
``mutants`` caught 30 of 30 and 18 of 20 in control logic. The two
survivors, the tile's ``reset_n`` and ``drain_valid_q`` stuck at 1, are two
of release 1.0's, and the reasons given in "Tile sign-off, first whole run" still
hold with the write at E8. Release 1.0's third survivor, in the old E_max
compare, went with that logic. The sign-off report writes the figures to
``runs/signoff.csv``.

The critical paths stay in the split stage (E1 to E2) at +80 ps in the
flow. The new E4, which now holds the accumulator read, the comparison and
the first alignment level, is not among the twenty worst endpoints.

Where the tile's power went
---------------------------

``make power-breakdown DESIGN=tc_tile`` on the two sign-off runs (the
clock and data split of the registers is the project's own computation):

=============================  ===========  =========
figure, mW                     release 1.0  this run
=============================  ===========  =========
tile, sign-off                 8.413        6.806
registers                      4.127        2.951
registers, clock pins          2.512        1.762
registers, data                1.608        1.184
clock tree and gates           1.026        0.768
combinational, sign-off        3.259        3.086
u_align                        3.124        1.504
u_sum_round                    0.869        1.173
u_products                     1.227        1.286
hold buffers                   0.250        0.237
=============================  ===========  =========

The alignment unit lost 1.62 mW, of which 1.53 mW was registers, and the
sum unit gained 0.30 mW with the 180 registers of its new E5. The clock
tree fell by 0.26 mW with 713 fewer clock pins and 9 fewer buffers. The
tile spent 8 ps of setup slack (+98.1 to +90.2 ps at SS) and gained 0.5 ps
of hold. The 691 hold buffers (0.24 mW) are still on the operand inputs,
where the tile's budget has the spine's data arrive at the mean clock
edge; no attempt was made on them in this run.
