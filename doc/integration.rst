Integration notes
=================

Siegenite-TC is delivered as one hard macro, ``siegenite_tc``, with its GDS,
LEF abstract, Liberty views at the SS, TT and FF corners, shift-mode Liberty
views at SS and FF, netlist, SPEF and SDC by mode. It sits in the compute
core between the operand buffers (west and north) and writeback (south), and
carries the L2 read-return bus from west to east.

Views
-----

``make handoff`` builds every view of both levels from a clean checkout with
the installed tools and collects them under ``build/handoff/``, one folder a
level, with a file of their SHA-256 sums:

=================================  ============================  =====================================
file                               written from                  leaves out
=================================  ============================  =====================================
``siegenite_tc.gds``               the routed top's DEF, the     nothing drawn; the kit's cells and
                                   kit's cell GDS, the tile's    the tile are merged in
                                   GDS
``siegenite_tc.lef``               the routed top database       the metal beyond 2 um of the
                                                                 outline, drawn as blockage
``siegenite_tc_ss.lib``,           the routed top database with  shift mode, which the shift views
``_tt.lib``, ``_ff.lib``           its extraction, one corner    model, and power; the tiles are
                                   a session, the tiles' view    timed through their views
                                   of the same corner
``siegenite_tc_ss_shift.lib``,     the same, with the shift      ``scan_en`` and its change between
``_ff_shift.lib``                  constraints and the tiles'    shift and capture, the TT corner
                                   shift views                   and power
``siegenite_tc.v``                 the routed top database       the tiles' insides (instances of
                                                                 ``tc_tile``), power pins
``siegenite_tc.spef``              the routed top's extraction   the tiles' insides
                                   at SS
``siegenite_tc_{func,shift}.sdc``  each mode's constraints as    nothing: the port drivers and loads
                                   the routed top reads them     are kept, and no file is sourced
``tc_tile/``                       the same views of the routed  the same, for the tile
                                   tile database
=================================  ============================  =====================================

The timing views are written from constraints without the port drivers,
because a timing model would add the clock port's driver to every arc. The
abstracts keep the drawn shapes within 2 um of the outline and close each
routing layer beyond that. Metal that touches a pin on its layer is part of
that pin's port, so a wire that ends on a pin meets its own net there.

Time the macro with propagated clocks and with the derates of its own
constraints (5% early and late on cells and wires). The setup and hold arcs
already include the macro's clock tree and derates, while the clock-to-output
arcs take your derates. Timed that way, the scan ports of both levels came
within 1.4 ps of the routed databases in the shift views at SS and FF (run
handoff_readback_2, on release 1.1's views; the comparison was not repeated
on the tops of releases 1.2 and 1.3). With ideal clocks, OpenSTA read the
hold of the tile's ``scan_in[3]`` 129.8 ps better than the routed database,
so do not time hold that way.

``make handoff-readback`` reads every view back as an integration flow would,
and fails on a missing or unreadable view, a missing macro or an outline
that differs. It times a wrapper around the macro in OpenSTA with each
corner's Liberty, loads the routed netlist with its SPEF and each mode's
SDC, places the LEF abstract in OpenROAD and opens the GDS in KLayout. For
the shift views it also fails unless every scan port has arcs to a clock
and a clocked setup and hold path at the 10 ns period. In run
handoff_readback_2 all 24 steps passed, and on release 1.3's views too (run
record "Handshake define: the top laid out again and signed off"). The step
that times the routed netlist in shift mode still runs in OpenSTA, which
leaves the flops behind clock gates unclocked there.

Shift mode
----------

The shift views model the macro with ``scan_en`` at 1 and both clocks at
10 ns, as the shift constraints set them. Read them in place of the
functional views of the same corner when you time scan shift. The cell is
the same (``siegenite_tc``), and the libraries are named
``siegenite_tc_ss_shift`` and ``siegenite_tc_ff_shift``. Every ``scan_in``
bit has setup and hold arcs and every ``scan_out`` bit a clock-to-output arc,
against ``core_clk`` or, for bit 7, ``fab_clk``.

OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so
a view that it writes with ``scan_en`` held at the port loses the arcs of
every chain whose end flop sits behind a clock gate. The view session therefore
holds the SE pins of the scan flops at 1 and leaves the clock gates' SE
pins free, with their SE checks switched off. It stops if a flop's SE pin
does not read 1 from ``scan_en``, or if a register's clock pin then sees no
rising clock edge.

Note these limits of the shift views:

- ``scan_en`` has no arc, so its change between shift and capture is not
  timed. Capture is timed with the functional views.
- The clock gates' enable checks that the kit's library gives without a
  condition stay in, as they do in the routed database, although the
  enable has no effect while SE is 1.
- With SE free, the gates' falling-edge arc that SE at 1 would switch off
  stays on. It lengthens one table, the latest falling clock tree path of
  ``core_clk``, by at most 0.33 ps.
- There is no TT shift view, and no power.

Outline and pins
----------------

The macro is 295.488 x 355.050 um (104,913.0 um2), the tile inside it
67.230 x 67.230 um. Its pins sit on the edges, each on a track of its layer:

=======  ============================================  ======  =================  ==========
edge     ports                                         layers  pin (um)           pitch (um)
=======  ============================================  ======  =================  ==========
west     ``a_*``, ``l2_in``, ``core_clk``,             M4, M6  0.084 x 0.024 M4,  0.096 M4,
         ``core_rst_n``, beside the spine                      0.070 x 0.032 M6   0.064 M6
east     ``ahb_*``, ``fab_clk``, ``fab_rst_n``,        M4, M6  as west            0.096 M4,
         ``l2_out``, ``scan_*``, beside the spine                                 0.128 M6
north    ``b_data[128c +: 128]`` above column c,       M5, M7  0.024 x 0.084 M5,  0.96 on each
         ``b_valid`` and ``b_ready`` between columns           0.032 x 0.070 M7   layer
         1 and 2
south    ``res_data[128c +: 128]`` below column c,     M5, M7  as north           0.96 on each
         ``res_valid`` and ``res_ready`` between                                  layer
         columns 1 and 2
=======  ============================================  ======  =================  ==========

The west and east pins span y = 152.0 to 203.0 um, the height of the spine.
Signal wires inside the outline use M2 to M7, and M8 and M9 carry only the
supply mesh.

Clocks
------

``core_clk`` (900 MHz) enters at the west edge beside the spine and
``fab_clk`` (400 MHz) at the east edge. Both trees are inside the macro,
and the port budgets below count from their mean arrival. The insertion
delays are those of the project's clock report on the routed layout, flat,
with the derates taken off, over the top's registers and the tiles' pin
registers (release 1.3's layouts, siegenite_tc_regs_2 and tc_tile_power_2):

==============  ===================  ===================  =========
clock           SS, min to max (ps)  FF, min to max (ps)  skew, SS
==============  ===================  ===================  =========
``core_clk``    273.7 to 324.7       168.1 to 203.7       51.0 ps
``fab_clk``     50.1 to 57.1         29.9 to 34.3         7.0 ps
tile's own      118.8 to 136.0       71.0 to 80.9         17.2 ps
==============  ===================  ===================  =========

The two clocks are asynchronous, and every crossing inside the macro is
synchronized or acknowledged. One rule of the register interface depends
on their ratio: the JOBS count stays exact across a core reset while the
``fab_clk`` period is at most four ``core_clk`` periods. Keep ``fab_clk``
above a quarter of ``core_clk`` (225 MHz at 900 MHz, or ``core_clk`` up to
1.6 GHz at 400 MHz). BUSY, ENABLE, STEPS and the FLAGS clears need no
relation between the clocks. The top bench runs at ``core_clk`` 250 MHz,
900 MHz and 1.25 GHz against 400 MHz. In shift mode both clocks run at
100 MHz with ``scan_en`` held at 1.

Resets
------

Assert both resets at power-up with both clocks running. ``core_rst_n`` can
be asserted and released at any time, asynchronously. It passes a two-flop
synchronizer, and a pulse must cover two ``core_clk`` edges. The first pulse
after power-up must cover eight edges or more, and also four ``fab_clk``
cycles plus three ``core_clk`` edges from the first edge that samples it
low (nineteen edges with ``fab_clk`` at a quarter of ``core_clk``), so that
the count of completed sets starts from a known state. The ports stay closed (ready low)
until six edges after the release, and STATUS.CORE_IN_RESET shows the core's
state to software.

``fab_rst_n`` is the AHB-Lite HRESETn: you may assert it at any time,
asynchronously, and must release it synchronously to ``fab_clk``; its
release is timed like the other AHB inputs. It clears ENABLE, and the core
finishes its last started set. In a simulation that starts from unknown
values, hold both resets low from the start with both clocks running, and
keep ``fab_rst_n`` low for at least one ``fab_clk`` edge after
STATUS.CORE_IN_RESET would first read 1 (three fab cycles after edge P + 2
of the core reset) and for four ``core_clk`` edges after that edge. The
reset then defines the request toggles, the core's acknowledge and the
CTRL echo (specification, Resets). Either reset can be applied alone while
the other domain runs.

Ports and timing
----------------

The port budgets are the macro's part of each path, counted from the mean
arrival of the clock at the macro's registers:

==============================  ======  =======  ==========================
interface                       input   output   edge
==============================  ======  =======  ==========================
A (``a_*``)                     500 ps  500 ps   west
B (``b_*``)                     555 ps  555 ps   north, above each column
results (``res_*``)             500 ps  500 ps   south, below each column
L2 bus (``l2_*``)               555 ps  555 ps   west in, east out
AHB-Lite (``ahb_*``)            1.0 ns  1.0 ns   east
scan (``scan_*``, shift mode)   4.0 ns  4.0 ns   east
==============================  ======  =======  ==========================

Inputs are characterized with a BUFx4 driver and outputs with a 10 fF load.
``a_ready``, ``b_ready`` and ``res_valid`` come from flops and depend on no
input in the same cycle, so the source and the sink can register them.

Power
-----

The supplies are ``VDD`` and ``VSS``, on M9 straps 1.6 um wide at a 10.8 um
pitch over the whole outline, which are the macro's supply pins. The 3%
static drop per rail is shared as 1.0% in the tile and 2.0% at the top, so
your grid must hold its own drop to the M9 pins within the core's share.
Sign-off's static analysis, with ideal supplies on the pins, gave 0.34%
of drop in the tile (tc_tile_signoff_6) and 1.07% at the top
(siegenite_tc_signoff_7).

At the sustained workload, the bench's ``test=workload`` on the routed
netlist at the typical corner, sign-off's power check gives these figures.
The macro's figure includes the sixteen tiles, each counted with its own
run's power. Glitch power is not counted.

==============================  ============  ============  ============  ============
power at the workload           release 1.0   release 1.1   release 1.2   release 1.3
==============================  ============  ============  ============  ============
one tile                        8.41 mW       6.81 mW       6.81 mW       6.81 mW
sixteen tiles                   134.6 mW      108.9 mW      108.9 mW      108.9 mW
the top's own cells             25.9 mW       26.1 mW       26.2 mW       25.9 mW
macro                           160.5 mW      135.0 mW      135.1 mW      134.8 mW
==============================  ============  ============  ============  ============

Release 1.1 changed the tile's pipeline, not its function or latency at the
ports. Releases 1.2 and 1.3 changed the register block's handling of
resets and laid the top out again around the same tile, so budget the
release 1.3 figures. Release 1.0's come from tc_tile_signoff_2 and
siegenite_tc_signoff_4, release 1.1's from tc_tile_signoff_4 and
siegenite_tc_signoff_5, release 1.2's from tc_tile_signoff_5 and
siegenite_tc_signoff_6, and release 1.3's from tc_tile_signoff_6 and
siegenite_tc_signoff_7. Release 1.0 is commit ff96101, release 1.1 is
commit 3973800, release 1.2 is commit 2a1f582 and release 1.3 is commit
77a0749, and the release records
in ``runs/`` hold their runs from a clean checkout.

Scan
----

The macro has 72 scan chains: eight of the top and four in each tile. In
shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ASAP7's scan
flop has only an inverted output, so a chain can invert its data.

===========  ============  ============  ==============================
chains       clock         flops each    content
===========  ============  ============  ==============================
0 to 6       ``core_clk``   920 or 921   the top's ``core_clk`` flops
7            ``fab_clk``    88           every ``fab_clk`` flop
8 to 71      ``core_clk``   502          chain k of tile t is 8 + 4t + k
===========  ============  ============  ==============================

The flow's scan report (``reports/scan_chains.tsv`` of each level) lists
each chain's length, polarity and end flops. The sign-off equivalence check
holds ``scan_en`` at 0, and the project's scan shift check shifts through
all 72 chains of the routed netlists.
