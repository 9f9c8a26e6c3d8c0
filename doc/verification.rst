Verification
============

Siegenite-TC is verified by its testbenches, the equivalence checks of each
netlist and the sign-off command. The project's own checks below cover three
things that these leave open: the scan chains as the layout stitched them,
the block's behaviour from an unknown power-up state, and the share of SLVT
cells in each partition. Each check is a make target, writes into
``build/checks/`` and has a bad case under ``tests/cases/`` that it must
reject. ``tools/README.rst`` names the simulator.

Own checks
----------

===========================  ===========================================  ==================================
target                       runs                                         passes when
===========================  ===========================================  ==================================
``check-scan``               shift through every chain of the level's     every scan output and every flop
                             netlist with the kit's cell models           shows the pattern as the chain
                                                                          table and order file place it
``check-scan-verilator``     the same testbench in Verilator, with cell   as above
                             models built from Liberty
``check-reset``              reset of the top's RTL, tiles included,      the control outputs and
                             from an unknown state, then two output sets  ``res_data`` are known, and every
                                                                          result arrives known
``check-reset-netlist``      the same testbench on the top's netlist      as above
                             with the tile's netlist linked in
``check-vt``                 a count of the level's cells by threshold    at most 25% of the cells are SLVT
===========================  ===========================================  ==================================

``check-scan``, ``check-scan-verilator`` and ``check-vt`` check the tile by
default, and the top with ``DESIGN=siegenite_tc`` or as ``top-check-scan``,
``top-check-scan-verilator`` and ``top-check-vt``. They read the placed
netlist, ``build/DESIGN/place.v``. Set ``CHECK_STAGE=final`` to check the
routed one. ``make checks`` runs every own check on both levels, with its bad
cases, except the Verilator runs, which take minutes to build.

Scan shift
~~~~~~~~~~

``scripts/scan_bench.py`` writes a testbench from the chain table and the
order file that the stitching step leaves in ``build/DESIGN/reports/``. At
the top, the chains that pass through the tiles take the tile's table and
order file, and the tile's netlist is linked into the top's, so that all 72
chains are shifted end to end. The run fails before it starts if a netlist
is older than its order file, because the two may then describe different
layouts.

The testbench holds ``scan_en`` at 1 and runs each clock of the table at
100 MHz, ``fab_clk`` a quarter period after ``core_clk``. Every
``scan_in`` gets a pseudo-random sequence of its own, and every other input
changes at random in each cycle, which the shift must ignore. The run takes
100 shifts more than the longest chain. The check passes when:

* each ``scan_out`` shows its sequence exactly as many shifts later as the
  chain has flops, inverted when the table says so,
* after each of the last 16 shifts, every flop holds the bit that its place
  in the order file predicts (the SDFH has only an inverted output, so the
  data inverts at every flop),
* no compared value is unknown.

``check-scan`` runs in four states from an unknown start, with the kit's
cell Verilog. The kit writes those models for its RVT cells, so renamed
copies for the LVT and SLVT cells are made in ``build/checks/kit_models/``
at run time. ``check-scan-verilator`` runs the same testbench in two states
from a random start, with models that ``scripts/cell_models.py`` builds
from the Liberty files, because Verilator cannot read the kit's primitive
tables.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_tb.sv`` starts the top with every flop unknown, runs
``core_clk`` at 900 MHz and ``fab_clk`` at 400 MHz, and holds both resets
low from the start. ``core_rst_n`` is released after 16 ``core_clk`` edges
and ``fab_rst_n`` after 8 ``fab_clk`` edges, at a falling edge. The
testbench then writes STEPS = 1 and ENABLE, streams one output set, writes
STEPS = 2 with ENABLE cleared and set again, and streams a second set.
Operands are drawn from every class (normal, zero, subnormal, infinity and
NaN), so that the first step of each slot reads an accumulator entry that
was never written.

The first edge samples ``core_rst_n`` low. The check passes when:

* ``a_ready``, ``b_ready``, ``res_valid`` and ``res_data`` are known from
  the third ``core_clk`` edge on, and the three control outputs stay low
  until the sixth edge after release,
* ``l2_out`` is known from the third edge on, because ``l2_in`` is known
  from the start,
* ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are known from the
  first ``fab_clk`` edge on, with an OKAY response while ``fab_rst_n`` is
  low,
* all 16 results arrive and none holds an unknown bit. An unknown lane is
  reported with its tile's row and column.

``check-reset`` runs the RTL with the project's model of the clock-gate
cell. ``check-reset-netlist`` runs the placed netlists (``CHECK_STAGE``
selects another stage) with the kit's cell models.

SLVT share
~~~~~~~~~~

``scripts/vt_share.py`` counts the cells of a level's netlist by the
threshold suffix of their names (``_L``, ``_SL``, ``_R``) and fails when
more than 25% of them are SLVT. Taps, fill and decap cells are left out.
At the top, the tile instances are counted in the tile's own partition and
not in the top's. A cell of any other name fails the check.

Bad cases
---------

Each check must reject its bad case and report every reason listed beside
it. ``make check-scan-bad check-scan-verilator-bad check-reset-bad
check-reset-netlist-bad check-vt-bad`` runs them.

===========================  ====================================================================
case                         content
===========================  ====================================================================
``scan_shift_bad``           ``make_bad.py`` writes two copies of the tile's netlist. In the first,
                             flops 10 and 21 of chain 1 trade names, so the order file no longer
                             matches. In the second, flop 100 of chain 2 takes its scan input from
                             the net that feeds flop 99, which drops that flop from the chain.
``reset_x_bad``              ``edit.sed`` takes the reset out of the flop behind ``res_valid`` in
                             the RTL, and ``netlist_edit.py`` feeds the same flop of the top's
                             netlist its own output
``vt_share_bad``             a small netlist of eight cells, four of them SLVT
===========================  ====================================================================

What the checks leave out
-------------------------

The scan check covers shift mode only. Capture, the timing of the shift
path and test coverage are not simulated, and the cells have no delay. The
top's chains through the tiles are checked with the tile's netlist as
placed or routed for the tile, which is the netlist that the top links
when you run the check, not one written by the top's own flow.

The reset check runs one seed and one order of release, with the core
reset released before the fab reset. It does not check ``scan_out``, whose
flops hold unknown data in functional mode, nor the register values that
AHB-Lite reads return, which the top-level testbench checks. A reset of one
domain alone, a reset in the middle of a set and the minimum pulse widths
are left to that testbench.

The SLVT count reads cell names only. It does not weigh cells by area or
leakage.
