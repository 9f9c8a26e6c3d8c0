Verification
============

Siegenite-TC is verified by its testbenches, the equivalence checks of each
netlist and the sign-off command. The project's own checks below cover what
these leave open: the scan chains as the layout stitched them, the block's
behaviour from an unknown power-up state, the share of SLVT cells in each
partition, the top's flat timing against its timing with the tile views,
the latency and skew of the clock trees, and the routed tile's function and
scan shift with its extracted delays. Each check is a make target,
writes into ``build/checks/`` and has a bad case under ``tests/cases/``
that it must reject. ``tools/README.rst`` names the simulator.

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
``check-flat-timing``        the top timed with the tile views and flat,  no compared path is more than
                             at SS for setup and at FF for hold           10 ps worse flat
``clock-report``             latency of each clock at the level's         skew at most 5% and latency at
                             register clock pins, at SS and FF            most 30% of the clock's period
``tile-timed``               the tile testbench on the routed tile with   the delays reach every cell, no
                             its cells' and wires' delays, at SS (late)   timing check of a cell fails, and
                             and FF (early), pins at the port budgets     the bench passes at both corners
``tile-timed-scan``          the scan shift of ``check-scan`` on the      as above, and the shift passes
                             routed tile with the same delays
===========================  ===========================================  ==================================

``check-scan``, ``check-scan-verilator`` and ``check-vt`` check the tile by
default, and the top with ``DESIGN=siegenite_tc`` or as ``top-check-scan``,
``top-check-scan-verilator`` and ``top-check-vt``. They read the placed
netlist, ``build/DESIGN/place.v``. Set ``CHECK_STAGE=final`` to check the
routed one. ``make checks`` runs every own check on both levels, with its bad
cases, except the Verilator runs, which take minutes to build, and the two
timing checks, which need the routed layouts. With ``CHECK_STAGE=final`` it
also runs the timed runs of the tile and their bad cases, which read the
routed tile; the sign-off target runs it so.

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

Flat against abstract timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is laid out and signed off with each tile as its Liberty view,
which the tile's own rules write from the routed tile into
``build/tile_views``. Flat timing of the array must be at most 10 ps worse
than this abstract timing on the worst 100 paths. ``make
check-flat-timing`` runs ``scripts/flat_timing.tcl`` in the router's timer
to show it, in two sessions that read the same netlist and wires of the
top:

#. The abstract session links the top with the tile views at SS and FF and
   writes three sets of 100 paths, one for each endpoint, for setup at SS
   and for hold at FF: the worst overall, the worst between registers, and
   the worst that cross a tile's pins (those that end at a tile input and
   those that start at a tile output).
#. The flat session links the tile's routed netlist into all sixteen
   instances and reads the tile's SPEF into each of them with ``read_spef
   -path``. For each endpoint of the abstract sets it finds the worst path
   to that endpoint, or through that tile pin, and compares the slacks.
   It then lists its own worst 100 paths between registers and marks each
   as found among the abstract endpoints, not found, or inside one tile,
   where the abstract run cannot see it.

The check fails when any compared path is more than 10 ps worse flat. It
prints the largest difference at each corner as ``FIGURE
flat_minus_abstract_setup_ss_ps`` and ``FIGURE
flat_minus_abstract_hold_ff_ps``, and writes the tables
``abstract_setup.tsv``, ``compare_setup.tsv`` and ``flat_setup.tsv`` (and
the same for hold) into ``build/checks/timing/flat_STAGE/``.

Both sessions propagate the clocks through both levels' trees. They read
the top's constraints without ``clock_tree_built``, so the port budgets
count from the clock edge and not from the register nearest the mean
arrival. That register would move in the flat run, because the tiles'
registers join the mean there. Paths from and to the top's ports therefore
have other slacks here than in the layout's reports and in sign-off, but
the same in both sessions, and the set between registers is free of them.

``FLAT_STAGE`` selects the top's layout:

==================  ==========================================  ==========================================
input               ``FLAT_STAGE=final`` (default)              ``FLAT_STAGE=cts``, ``route_global`` or
                                                                ``route_detail``
==================  ==========================================  ==========================================
top netlist         ``build/siegenite_tc/final.v``              written from the stage's database
top wires           ``build/siegenite_tc/final.spef``           estimated from the placement, with clock
                                                                wires on M5 as in the clock tree stage
tile netlist        ``build/tc_tile/final.v``                   the same
tile wires          ``build/tc_tile/final.spef``, at both       the same
                    corners
tile views          ``build/tile_views/tc_tile_ss.lib`` and     the same
                    ``tc_tile_ff.lib``
==================  ==========================================  ==========================================

Stages before the clock tree are refused, because an unbuffered clock net
cannot be compared with the views' latencies. Before the top is routed, a
third session writes the stage's netlist and estimated wires first.

A sign-off run's ``layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef`` can stand in for the flow's files. Set ``TILE_FINAL_NETLIST``,
``TILE_FINAL_SPEF_SS`` and ``TILE_FINAL_SPEF_FF`` for the tile, and
``TOP_FINAL_NETLIST``, ``TOP_FINAL_SPEF_SS`` and ``TOP_FINAL_SPEF_FF`` for
the top. Both timing checks take the same variables.

The check starts no layout run. It reads these files as they stand and
fails on any that is missing, and on tile views that were not written from
the tile's present database, so run ``make DESIGN=tc_tile final
tile-views`` and the top's stage first.

The check was run as ``make check-flat-timing`` on 2 threads, in 32 s, on
the routed top of "Top from placement to GDS, third run" (``final.v`` and
``final.spef`` as the top's flow wrote them, 47,212 cells) and the tile and
views of "Tile from placement to GDS, first run":

==============================================  =========  =========
figure                                          setup, SS  hold, FF
==============================================  =========  =========
largest flat minus abstract (ps)                +0.46      +0.51
compared paths                                  300        300
==============================================  =========  =========

The largest setup difference is at ``u_tile_2_3/op_a[2]`` and the largest
hold difference at ``u_result_drain.queue_q[3].word_q[87]``, a result
buffer flop fed by a tile output register. On the first routed top the
check gave +0.52 ps and +0.59 ps, and with the tile's netlist and SPEF
taken from the tile's sign-off run instead of its flow, +3.77 ps and +1.65
ps, because the views were written from the flow's own extraction of the
tile.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` runs ``scripts/clock_report.tcl`` for the tile, and
``make top-clock-report`` for the top. Each corner (SS, then FF) gets a
session of its own, which reads the level's routed netlist and SPEF,
propagates the clocks and takes the derates off, so that the figures are
those of the trees themselves. For every register clock pin of each clock
it reads the early and late arrival of the rising edge. Clock gates are
not counted as registers. The minimum is the earliest early arrival, the
maximum the latest late one, and the skew their difference. The mean is
taken over the midpoints of each pin's early and late arrival.

The top is timed flat, with the tile's netlist and SPEF in every instance
as in the flat timing check. Its figures take the top's own registers and
the tiles' pin registers, because the top's paths run between these two.
A pin register is one that a tile's ``op_valid``, ``op_slot``,
``op_first``, ``op_a``, ``op_b``, ``drain_valid`` or ``drain_slot`` feeds,
or one that drives ``res_data``. The tiles' other registers are reported
on a line of their own. ``CLOCK_STAGE`` selects the top's layout as
``FLAT_STAGE`` does.

The report fails when a register is clocked by none of the level's clocks
on a rising edge. Each clock passes when, at both corners:

==================  ===================  ==========  ==========
figure              limit                core_clk    fab_clk
==================  ===================  ==========  ==========
skew                5% of the period     55.6 ps     125 ps
latency, maximum    30% of the period    333.3 ps    750 ps
==================  ===================  ==========  ==========

The latency is bounded because the 5% derates turn every 100 ps of clock
path that a launch and a capture do not share into up to 10 ps of lost
slack. The figures are printed as ``FIGURE LEVEL_CLOCK_CORNER_skew_ps``,
``..._latency_max_ps``, ``..._latency_min_ps`` and
``..._latency_mean_ps``, and each pin's arrivals go to
``latency_CORNER.tsv`` in ``build/checks/timing/clocks_LEVEL_STAGE/``.

The tile was run as ``make clock-report`` on its routed layout of "Tile
from placement to GDS, first run", and the top as ``make
top-clock-report`` on the routed top of "Top from placement to GDS, third
run". They ran on 2 threads, in 2 s and 31 s.

=============================  =========  ============  ============  =========  =========
level, clock, corner           registers  minimum (ps)  maximum (ps)  mean (ps)  skew (ps)
=============================  =========  ============  ============  =========  =========
tile, ``core_clk``, SS         2,721      125.1         145.3         133.6      20.2
tile, ``core_clk``, FF         2,721      74.1          85.1          79.9       10.9
top, ``core_clk``, SS          11,182     270.6         323.0         295.2      52.3
top, ``core_clk``, FF          11,182     171.7         202.1         184.1      30.4
top, ``fab_clk``, SS           81         52.6          58.7          55.7       6.1
top, ``fab_clk``, FF           81         31.2          35.0          33.2       3.8
=============================  =========  ============  ============  =========  =========

Both levels pass. Of the top's 11,182 ``core_clk`` registers, 6,430 are its
own (282.1 to 323.0 ps at SS) and 4,752 are the tiles' pin registers
(270.6 to 305.6 ps). The tiles' other 38,784 registers lie between 269.2
and 309.7 ps. The layout's own figures count the derates, so they are wider
than these: the flow reads 262 to 339 ps at SS. On the second routed top,
before the clock gates were copied, the top failed at SS with up to 348.7
ps.

Power breakdown and estimate
----------------------------

Two diagnostics report power and judge nothing. ``make power-breakdown
DESIGN=LEVEL`` reads a sign-off run's per-instance power of the level and
totals it by unit, by register stage in the tile, and by repair step and
served net for the top's buffers. It splits each register's power into
clock and data by a second run of the timer on the same database,
parasitics and activity, with every data pin held still. It fails on a
table, report or netlist that it cannot read in full, or whose totals do
not agree with the report's, and ``make power-breakdown-bad`` feeds it a
cut table, a report without figures and a netlist that it cannot follow,
each of which must be named in its failure. Run record "Power breakdown of
release 1.0" has the first tables.

``make power-estimate DESIGN=LEVEL POWER_STAGE=STAGE`` gives a level's
power before sign-off, so that layouts can be compared at placement or
after routing. It runs the workload with the level's netlist of that stage
(the tile's in all sixteen places under the top's RTL, or the top's with the
tiles' RTL), dumps the activity of ``u_tile_0_0`` or of the top, and has the
timer read it onto the stage's database with estimated or extracted wires
at the typical corner. On release 1.0's routed tile it read 8.50 mW against
sign-off's 8.41 mW, and 26.5 mW for the top's own cells against 25.9 mW.
It fails when the workload does not pass or no report is written.

Timed run of the routed tile
----------------------------

``make tile-timed`` runs the tile testbench on the routed tile's netlist with
the delays of its cells and extracted wires. ``flow/sdf.tcl`` reads the
routed database at one corner with the SPEF that the tile's views were
written from, takes the constraints as sign-off reads them (propagated
clock, 5% derates), and writes an SDF file with the cells' timing checks.
SS runs with the late delays and FF with the early ones, each in a folder
of its own under ``build/checks/timed/``. The netlist's module is renamed
``tc_tile_routed``, and ``tests/tile/tc_tile_timed.sv`` takes the name
``tc_tile`` that the bench instantiates, so the bench runs unchanged but for
its clock, whose half period becomes 555.5 ps.

The bench drives the pins and reads ``res_data`` at the falling edge. The
wrapper moves both to the port budgets of the constraints, counted from the
clock arrival at the register that the budgets name: every input reaches
the netlist as late as its maximum input delay (70% of the period) lets it,
and ``res_data`` reaches the bench only after the time by which its maximum
output delay wants it. ``flow/sdf.tcl`` writes these delays into a
generated package, ``tc_tile_budget_pkg``, and the wrapper stops the run if
the bench's clock does not run at the period they were placed for. The run
passes when the simulator reports the delays on every cell and wire, no
timing check of a cell model fails (a failed one turns its flop's output
unknown), and the bench passes: 20,000 random cycles at seed 1 by default
(``TIMED_CYCLES``, ``TIMED_SEED``). ``TIMED_PERIOD_PS`` runs the clock at
another period, with the budgets scaled with it.

``make tile-timed-bad`` runs SS with the clock at 800 ps, shorter than the
tile's slowest paths, and must fail: the timing checks fail and the bench
reports wrong results.

``make tile-timed-scan`` runs the scan shift testbench of ``check-scan`` on
the routed tile with the same delays, at SS and FF, with ``scan_en`` at 1
and the clock at 100 MHz, and passes when the shift passes and no timing
check fails. Its delays come from the functional constraints: the shift
constraints hold the clock gates' SE pins at 1, and the timer then passes
no rising edge through the gates, so their clock arcs would be missing.
``scan_en`` stays at 1 through the shift, so the delays of its own buffer
tree, which the functional constraints leave out, do not enter. In ``make
tile-timed-scan-bad`` the clock wire of the second flop of chain 0 takes
600 ps at FF, so that the flop takes its neighbour's new bit at the same
edge, and the shift must fail. Run record "Timed run of the routed tile" has the
figures, and a sweep of the clock period at SS, whose first failures were
at the endpoints that static timing names as the worst.

Unit testbenches on faulty RTL
------------------------------

Two unit testbenches run in CI beside the top-level bench, and each must
fail on faulty copies of its unit that a sed script in ``tests/cases/``
writes at run time.

The tile testbench (``make tile-bench``) drives one tile at its pins with
random and directed beats, drains and core resets, and compares every
drained result with the numerics model. It also fails when ``res_data``
changes without a drain. ``make tile-bench-bad`` runs it on two faulty
tiles: the registered drain command held at 1, and the registered core
reset held inactive. These are the two mutants that sign-off's mutation
check leaves alive, because that check runs the top-level bench, and the
spine samples a tile's result only in the cycle after its own drain
command. At the tile's pins both are caught: with seed 1 the bench
reports 160,893 and 5 failures beside the 83,112 results that it checks.

The register block testbench (``make regs-bench``) runs ``tc_ahb_regs``
alone with ``fab_clk`` at 400 MHz and ``core_clk`` at 1.25 GHz, 900, 400,
300, 250, 200 and 100 MHz, each at three phases drawn from the seed. At
each it writes ENABLE 1, 0 and 1 with a new STEPS value between, back to
back, with reads between, with idle gaps placed around the core's capture
and the echo, and with STEPS writes that must be ignored. It checks the
STEPS value that the core holds after each rise it sees, the register
read-backs, and BUSY and CORE_IN_RESET against the interface document
(Registers). An assertion on the block's registers holds the STEPS
transfer register from the ENABLE rise to the core's capture, because a
zero-delay run captures the old value even where a reload lands on the
capture edge. It then sets both flags and, at ``core_clk`` 900 MHz and
1.6 GHz (four times ``fab_clk``), three phases each, clears them with a
FLAGS write whose data phase ends at W, raises both flag events once more
than three fab cycles plus three core cycles after W, and applies a fab
reset of four to six edges whose first low edge comes one to eight fab
cycles after W. Eight fab cycles after the release FLAGS must read 3, and
after a clear of NAN_RESULT, 2.

Two cases cover the handshake define of a fab reset that sees
CORE_IN_RESET. In the first, the core is held in reset at ``core_clk``
250 MHz, three phases, with the CTRL request toggle at either value. CTRL =
0 is sent at W0, a fab reset of four to six edges is first sampled low two
to four fab cycles after W0, CTRL = 0 is written at F, and STATUS is read
in every fab cycle from W1. BUSY must read 1 until four core cycles plus
one fab cycle after W1, must not fall and rise again, and must read 0
twelve fab plus twelve core cycles after W1. In the second, at ``core_clk``
900 MHz, the core runs while CORE_IN_RESET is driven high, as it is for a
few fab cycles after a core reset ends. With both flags set after an
acknowledged clear of both, the FLAGS request toggle at either value, a
fab reset of four to six edges defines the handshakes exactly once, and
FLAGS must read 3 in every one of 40 fab cycles from F.

``make regs-bench-bad`` runs the testbench on 20 faulty copies of the
block, each with the messages that it must print, among them the transfer
register loading on every STEPS write and on every ENABLE = 1 write
without waiting for the echo, a fab reset that sets the clear request to
the acknowledge seen so far, a fab reset that sets the request toggles to
0 without the core's hold, and FLAGS masking the last clear's bits
whenever its acknowledge differs from its request.

Bad cases
---------

Each check must reject its bad case and report every reason listed beside
it. ``make check-scan-bad check-scan-verilator-bad check-reset-bad
check-reset-netlist-bad check-vt-bad`` runs them, and ``make
check-flat-timing-bad clock-report-bad`` the two timing cases, with the
same ``FLAT_STAGE`` as the check.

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
``flat_timing_bad``          ``shift_view.py`` copies the tile views at run time with every setup
                             table of the SS view and every hold table of the FF view 30 ps lower,
                             so that the abstract run is 30 ps too optimistic at each pin register
``clock_report_bad``         ``resistive_net.py`` copies the tile's SPEF at run time with the 28
                             resistors of the clock leaf net ``clknet_leaf_0_core_clk`` a hundred
                             times as large, and ``remove_buffer.py`` copies the tile's netlist
                             without the clock buffer ``clkbuf_leaf_3_core_clk``
===========================  ====================================================================

On the first routed top, the flat timing check found the shifted views up
to 30.52 ps optimistic at SS and 29.45 ps at FF, on 36 and 64 of the 300
compared paths. The resistive clock net gave the tile a
skew of 454.9 ps at SS and 444.7 ps at FF. With the resistors ten times as
large, the skew was 59.8 ps at SS and 54.2 ps at FF, so that only the SS
limit was exceeded. Without the buffer, 57 of the tile's 2,721 registers
had no clock.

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

The power breakdown's clock and data split and the power estimate are the
project's own computations, not sign-off figures. Neither counts glitch
power, and the estimate counts the top's own cells only.

The register block testbench holds the core's set inputs at 0, so it
covers no open set and no JOBS, and it drives the flag events only in the
FLAGS cases. It applies no reset in the middle of a CTRL sequence other
than the sent CTRL = 0 of the handshake define case, and no core reset
with a FLAGS clear. The handshake define is simulated at two clock ratios
only, and a zero-delay run cannot show its synchronizers resolving a cycle
apart. These are left to the top-level bench. A
zero-delay run cannot show a fab reset asserted inside a flop's setup and
hold window, so the rule that held crossing values load wholly or not at
all rests on the specification's reasoning (Resets). It takes the echo to
need at most six core cycles plus three fab cycles, a figure that the
interface document does not state.

The SLVT count reads cell names only. It does not weigh cells by area or
leakage.

The flat timing check compares functional mode only, setup at SS and hold
at FF. TT, the shift mode and crosstalk are not timed. It compares the
worst slack at each endpoint, or through each tile pin, and not the same
path from end to end. Ports are timed with budgets from the clock edge, as
above. The tile's SPEF is one extraction, read at both corners, as the
tile's views were written. The top's own wires are the flow's extraction,
not yet sign-off's.

The timed run is a functional run with delays, not a timing sign-off. It
runs one tile, one seed and 20,000 cycles a corner, so it times only the
paths that its traffic sensitizes, and it has no clock uncertainty and no
common path credit. The minimum port budgets (0 ps) are not placed: the
bench reads ``res_data`` at the edge at which it drives the inputs, so an
input can't change at the capturing edge while that edge's result is read.
Hold at the tile's inputs is left to static timing. The kit's Verilog
models time a full adder's sum from its inputs, while its Liberty also
times the sum through the carry output, so the SDF file leaves out those
7,672 arcs, seven on each of the tile's 1,096 full adders. The timed
scan shift changes the inputs at the falling edge, so it times the chains
inside the tile and not ``scan_in`` against its budgets. The capture cycles
of scan and the whole array are not timed: the
top-level testbench drives and reads its pins 0.25 ns after each clock
edge, before the top's clock tree (about 300 ps at SS) has clocked its
registers.

The clock report times the rising edge only, without derates or
uncertainty. The tiles' pin registers are the first registers behind the
named pins, found by tracing the timing graph.
