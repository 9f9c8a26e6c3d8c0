First synthesis and the tile count
==================================

The first synthesis of each level replaced the planned cell estimates and
set TILE_ROWS. Both levels were synthesized against the LVT library at the
SS corner with registers kept, flops mapped to DFFHQN and the scan flop's
setup (19 ps) taken as margin. The top was synthesized with ``tc_tile`` as a
black box and its units kept as modules, so that cells can be counted by
unit. The tile's figures come from ``make DESIGN=tc_tile synth`` and the
top's from the same script with the top's units kept, both on the RTL of
the commit that added the top-level RTL.

Counts by unit
--------------

================================  ============  ========  =====  =========
unit                              plan (cells)  cells     flops  area (um2)
================================  ============  ========  =====  =========
``tc_split`` (8)                  1,500         1,675     288    203.1
``tc_product_array``              2,500         2,603     331    343.3
``tc_align``                      6,000         5,207     1,272  776.8
``tc_sum_round``                  6,000         1,966     156    259.4
``tc_acc_file``                   2,500         863       368    167.0
``tc_tile`` own, clock gates      3,500         629       306    106.0
tile                              22,000        12,943    2,721  1,857.2
``tc_operand_bcast``              4,200         5,608     2,144  870.4
``tc_result_drain``               5,500         5,985     3,108  1,193.6
``tc_l2_pass``                    1,400         2,176     1,088  364.9
``tc_ahb_regs``, ``tc_sync``      1,200         446       110    60.4
``tc_sequencer``                  800           244       46     32.2
``tc_reset_sync``, wrappers, top  900           84        15     10.2
top                               14,000        14,543    6,511  2,531.8
================================  ============  ========  =====  =========

The tile is 41% below its estimate in cells but on plan in area. ASAP7's
full adders and compound gates take the place of several simple gates, so
the average cell is 0.143 um2 against the 0.08 um2 that the estimate
assumed. ``tc_sum_round`` shows this most: its 13-row carry-save tree maps
onto full adders. The top is 4% above its estimate, because each of its
6,511 flops costs an inverter where the kit's flop has only an inverted
output.

The first tile synthesis, on an earlier RTL, gave 13,027 cells, and the
first top synthesis, before the top gained clock gates on its input and
result buffers, gave 21,182 (20,717 in another run of the same RTL). The
clock gates replaced the buffers' hold multiplexers.

TILE_ROWS
---------

=========  ======  ================  ======================
TILE_ROWS  tiles   total cells       distance from 364,000
=========  ======  ================  ======================
4          16      221,631           142,369
3          12      169,859           194,141
=========  ======  ================  ======================

TILE_ROWS stays at 4, because its total lies nearer 364,000. The throughput
target is therefore 16 x 4 = 64 FP32 multiply-accumulates per cycle, which
the locked goal states. The planned size of the block is corrected to about
222,000 synthesized cells in the specification. Nothing was added to reach
the estimate, and nothing was removed from the function.
