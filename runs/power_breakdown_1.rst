Power breakdown of release 1.0
==============================

Siegenite-TC places the tile ``tc_tile`` sixteen times in the top
``siegenite_tc``. Sign-off's power check gives 8.413 mW for the tile and
160.5 mW for the macro. Of the macro's figure, 134.6 mW are the sixteen tiles,
each counted at the figure of the tile's own run, and 25.9 mW are the top's
own cells. This run breaks both levels down by unit and register stage and,
at the top, by the buffers and the nets that they drive. The data are the
layouts of release 1.0 (commit ff96101), sign-off's power check at the
typical corner with the activity of test=workload.

How it was run
--------------

You run the breakdown with ``make power-breakdown DESIGN=tc_tile`` and
``make power-breakdown DESIGN=siegenite_tc``. The target reads sign-off's
per-instance table, report, database, TT parasitics, port loads and activity
from the level's sign-off folder ``build/signoff/LEVEL/``, and the routed
netlist ``build/LEVEL/final.v``. The ``BREAKDOWN_*`` variables name other
files. The tables are written to ``build/power/LEVEL/*.txt``. In this run the
variables named the files of release 1.0's sign-off run, because a later
sign-off run was rewriting ``build/signoff/tc_tile/`` in the work tree at the
time.

The target first runs ``scripts/power_clock_split.tcl`` in OpenROAD's timer
on 4 threads, on the same database, parasitics, port loads and activity as
the sign-off check. It computes every register's power twice. With the full
activity it gave sign-off's figure for each of the 2,721 and 6,520 registers
(largest difference 0 W). The second time, every data, scan-in and
scan-enable pin and every output of a register is set to no toggling, with
its duty kept, so that only the clock pin toggles. The leakage came out
unchanged.

A register's clock part is that second figure less leakage, and its data
part is sign-off's dynamic power of the register less the clock part. This
split is the project's own computation and not a figure of sign-off. Note
that the clock part holds the register's internal power at its clock pin
only. The clock pin's capacitance is charged by the clock tree, so it
counts in the clock buffers.

``scripts/power_breakdown.py`` then checks that the table, the report and
the netlist belong together (the same instances and cells, and the table's
sum within 0.01 % of the report's figure for the level's own cells) before it
writes the tables. The tile took 126 s and the top 240 s, wall time, while
another sign-off run shared the machine.

============================  =====  ===============
figure, mW                    tile   top's own cells
============================  =====  ===============
sign-off, level               8.413           25.939
sign-off, registers           4.127            5.486
registers, clock (own split)  2.512            3.318
registers, data (own split)   1.608            2.150
registers, leakage            0.007            0.018
sign-off, clock network       1.026            3.000
clock tree buffers            1.021            2.910
clock gates                   0.006            0.091
============================  =====  ===============

Tile
----

Clocking takes 3.54 mW of the tile's 8.413 mW (42 %), as 2.512 mW in the
registers' clock pins and 1.026 mW in the clock tree and clock gates. The
alignment unit ``u_align`` takes 3.124 mW (37 %).

=======================  =====  =====  ============  ========  =======  ========
unit or cells            cells  mW     registers mW  clock mW  data mW  other mW
=======================  =====  =====  ============  ========  =======  ========
u_align                   5190  3.124         2.176     1.340    0.833     0.947
u_products                2500  1.227         0.551     0.348    0.202     0.676
u_sum_round               1974  0.869         0.271     0.165    0.105     0.598
u_acc_file                 994  0.179         0.111     0.033    0.077     0.069
split[k].u_split_a         787  0.404         0.251     0.152    0.099     0.153
split[k].u_split_b         778  0.400         0.248     0.152    0.096     0.152
pin registers and pipes    306  0.519         0.519     0.321    0.198     0.000
clock tree (clkbuf*)        84  1.021             -         -        -     1.021
hold*                      740  0.250             -         -        -     0.250
rebuffer*                  165  0.230             -         -        -     0.230
input*                     270  0.107             -         -        -     0.107
level logic (_N_)          246  0.073             -         -        -     0.073
output*                     36  0.009             -         -        -     0.009
all                      14070  8.413         4.127     2.512    1.608     4.286
=======================  =====  =====  ============  ========  =======  ========

A unit's row holds every cell under its hierarchy name, and its register
figure includes leakage. The other cells of ``u_acc_file`` include its nine
clock gates (0.006 mW). The repair cells of the tile (hold 740, rebuffer 165
of which 118 are inverters, input 270, output 36) take 0.596 mW in all.

A register named ``x_eN`` is counted in stage EN. The unsuffixed registers
of a unit are its last register block: E2 in the split, E3 in the products
and E6 in the alignment. The accumulator entries take the result of E9. A
pipe takes its stage from the bit index through its packed declaration, so
``slot_pipe[i]`` is in E(2 + i/3), ``class_pipe[i]`` in E(4 + i/2), and
``valid_pipe[i]`` and ``first_pipe[i]`` in Ei. Every register of the tile
matched one of these rules.

================  =========  =====  ========  =======
stage             registers  mW     clock mW  data mW
================  =========  =====  ========  =======
E1                      261  0.455     0.272    0.182
E2                      293  0.507     0.309    0.196
E3                      336  0.559     0.354    0.204
E4                      385  0.656     0.405    0.250
E5                      387  0.646     0.415    0.231
E6                      518  0.899     0.539    0.359
E7                      102  0.177     0.108    0.069
E8                       66  0.111     0.070    0.040
accumulator             336  0.103     0.030    0.073
drain and reset          37  0.014     0.009    0.004
all                    2721  4.127     2.512    1.608
================  =========  =====  ========  =======

Stages E1 to E6 hold 3.72 mW of the registers' 4.127 mW, and about three
fifths of it is clock. The widest registers are ``u_align/product_term``
(456 bits, 0.802 mW, E6), ``u_align/product_window_e5`` (264 bits,
0.425 mW) and ``u_align/product_e4`` (192 bits, 0.338 mW). These registers
are clocked by ``core_clk`` on every cycle, whether a beat is valid or not.
The accumulator entries sit behind their own clock gates and take 0.030 mW
of clock for 336 bits.

Top's own cells
---------------

===============  =========  =====  ========  =======
registers of     registers  mW     clock mW  data mW
===============  =========  =====  ========  =======
u_operand_bcast       2144  3.408     1.869    1.533
u_l2_pass             1088  1.563     1.119    0.442
u_result_drain        3108  0.363     0.183    0.171
u_ahb_regs             119  0.082     0.080    0.002
u_sequencer             46  0.053     0.050    0.003
u_reset_sync            15  0.017     0.017    0.000
all                   6520  5.486     3.318    2.150
===============  =========  =====  ========  =======

Buffers take 19.18 mW, which is 74 % of the top's own cells. The clock tree
adds 0.091 mW in its 82 clock gates, and the logic from synthesis (7,887
cells named ``_N_``) takes 1.170 mW. The step that added a buffer is known
only from its name prefix:

===========  ================================================  =====  =====
prefix       step, as far as the name tells                    cells  mW
===========  ================================================  =====  =====
rebuffer*    rebuffering, the name does not tell which repair  13954  7.038
load_slew*   design repair of slew, capacitance and fanout      7508  4.832
hold*        hold repair                                        5750  1.793
max_length*  design repair of wire length                       1358  1.727
output*      port buffering of outputs                          1155  0.520
input*       port buffering of inputs                            530  0.361
clkbuf*      clock tree synthesis                                498  2.910
remap*       gates, not buffers, from a remapping of logic       165  0.013
wire*        no step in the name                                   1  0.000
===========  ================================================  =====  =====

Each buffer was followed back through the netlist to its first driver that
is not a buffer, and its tree forward to the loads that are not buffers. A
tree counts as clock tree if it reaches a clock pin, as a broadcast if it
reaches tile pins ``op_a`` or ``op_b``, as result drain if it starts at a tile
pin ``res_data``, as L2 pass-through or register block if it starts or ends
in ``u_l2_pass`` or ``u_ahb_regs`` or at their ports (``l2_*``, ``ahb_*``),
and as scan if it starts at a scan port or a tile's ``scan_out`` or ends only
in scan pins. The first class that fits is taken, in that order.

===============  =======  =====  =========  ==========  ========  =====  =====
nets             buffers  mW     load_slew  max_length  rebuffer  hold   ports
===============  =======  =====  =========  ==========  ========  =====  =====
A broadcast         4664  3.981      2.031       0.103     1.847  0.000  0.000
B broadcast         4002  3.771      0.950       1.009     1.812  0.000  0.000
result drain        1258  0.171      0.046       0.008     0.107  0.010  0.000
L2 pass-through     6857  2.726      0.722       0.029     1.213  0.339  0.423
register block       115  0.010      0.001       0.000     0.001  0.000  0.009
clock tree           498  2.910          -           -         -      -      -
scan                 916  0.034      0.014       0.000     0.009  0.009  0.002
other              12454  5.577      1.069       0.578     2.048  1.435  0.446
===============  =======  =====  =========  ==========  ========  =====  =====

Most of "other" is the operand input, from the ports into ``u_operand_bcast``.
The trees from ``b_data`` take 2.772 mW (2,495 buffers, mostly rebuffer,
load_slew and max_length), and those from ``a_data`` take 1.315 mW, of which
0.875 mW is hold buffers. The next largest are the trees from logic into
``u_operand_bcast`` (0.610 mW, 0.481 mW of it hold) and those inside
``u_result_drain`` (0.348 mW). In the top's DEF, the ``b_data`` pins lie on
the north edge (y = 355 µm) and the ``a_data`` pins on the west edge beside
the spine, while the B operand registers sit in the spine at y = 187 to
203 µm. This position was read once from the DEF and is not part of the
script.

Main causes
-----------

=====  ===============================  =====  ==================
level  cause                            mW     share of the level
=====  ===============================  =====  ==================
tile   ``u_align`` registers, clock     1.340              15.9 %
tile   clock tree                       1.021              12.1 %
tile   ``u_align`` logic                0.947              11.3 %
tile   ``u_align`` registers, data      0.833               9.9 %
tile   ``u_products`` logic             0.676               8.0 %
top    buffers on the A broadcast       3.981              15.3 %
top    buffers on the B broadcast       3.771              14.5 %
top    clock tree buffers               2.910              11.2 %
top    buffers on the ``b_data`` input  2.772              10.7 %
top    buffers on the L2 pass-through   2.726              10.5 %
=====  ===============================  =====  ==================

The tiles hold 84 % of the macro's power, so the tile's lines count sixteen
times. Clocking of the tile (3.54 mW, or 56.6 mW for all sixteen) is 35 % of
the macro, and ``u_align`` (50.0 mW for sixteen) is 31 %. Most of the tile's
clock power goes to wide pipeline registers that are clocked on every cycle.

At the top, the operand path takes 15.2 mW of the 25.9 mW: the registers of
``u_operand_bcast`` (3.408 mW), the broadcast buffers (7.752 mW) and the
buffers on the input ports (4.087 mW). The L2 pass-through takes 4.29 mW
(2.726 mW of buffers and 1.563 mW of registers) for a bus that only crosses
the die. The clock network and the registers' clock pins take 6.32 mW.

Gaps
----

- The activity comes from a run without cell delays, so glitch power is in
  neither sign-off's figures nor this breakdown.
- Each tile in the top counts at the tile's own run, so the tile's breakdown
  stands for all sixteen alike. How the activity differs between tile
  positions in the array was not computed.
- The logic inside a tile unit has no stage in its cell names and was not
  split by stage. The top's logic from synthesis (1.170 mW) has no unit in its
  names and was not given to units.
- The repair step behind ``rebuffer*``, ``remap*`` and ``wire*`` is not told by
  the names, and none was assumed.
- The net classes were checked by hand on one tree of each class but the
  clock tree, and no further.
- While ``build/signoff/tc_tile/`` was being rewritten, the default
  ``make power-breakdown DESIGN=tc_tile`` stopped with ``FAIL:
  power_clock_split: missing input file
  'build/signoff/tc_tile/power/ports.sdc'``. With the defaults, that folder
  now holds a later run and not release 1.0.

Bad inputs
----------

``make power-breakdown-bad`` runs the breakdown on
``tests/cases/power_breakdown_bad``, which holds a cut table with one figure
that is not a number, a report without figures and a netlist with an
``assign``, and lacks the clock split table. The breakdown failed and named
each of them::

   FAIL: power_breakdown: missing input tests/cases/power_breakdown_bad/clock_split.tsv
   FAIL: power_breakdown: tests/cases/power_breakdown_bad/instances.tsv line 4: a power figure is not a number: 3.643851087531402e-8 n/a 6.58075205439701e-10 6.462630608439213e-8
   FAIL: power_breakdown: tests/cases/power_breakdown_bad/instances.tsv line 5: the last line has no end, so the file may be cut short
   FAIL: power_breakdown: tests/cases/power_breakdown_bad/instances.tsv line 5: 4 fields, expected 6
   FAIL: power_breakdown: tests/cases/power_breakdown_bad/report.json: no sign-off power figures (KeyError: 'sequential_power_mw')
   FAIL: power_breakdown: tests/cases/power_breakdown_bad/netlist.v: assign statements are not followed by this script, near token 36
   PASS: power_breakdown_bad: the check rejects its bad case for every expected reason

The timer's script stopped on a missing parasitics file
(``make power-breakdown BREAKDOWN_SPEF=build/signoff/tc_tile/parasitics/none.spef``
gave ``FAIL: power_clock_split: missing input file``).
