Integration notes
=================

Siegenite-TC is delivered as one hard macro, ``siegenite_tc``, with its GDS,
LEF abstract, Liberty views at the SS, TT and FF corners, netlist, SPEF and
SDC by mode. It sits in the compute core between the operand buffers (west and
north) and writeback (south), and carries the L2 read-return bus from west
to east.

Views
-----

``make handoff`` builds every view of both levels from a clean checkout with
the installed tools and collects them under ``build/handoff/``, one folder a
level, with a file of their SHA-256 sums:

===================================  ===========================================
file                                 content
===================================  ===========================================
``siegenite_tc.gds``                 layout, the tile's GDS merged in
``siegenite_tc.lef``                 abstract, pins and the drawn metal near them
``siegenite_tc_{ss,tt,ff}.lib``      timing of the ports at SS, TT and FF, each
                                     written in a session of its own
``siegenite_tc.v``                   routed netlist, tiles as instances
``siegenite_tc.spef``                parasitics of the top level
``siegenite_tc_{func,shift}.sdc``    each mode's constraints as the routed top
                                     reads them, clocks propagated
``tc_tile/``                         the same views of the tile
===================================  ===========================================

The timing views are written from constraints without the port drivers,
because a timing model would add the clock port's driver to every arc. The
abstracts keep the drawn shapes within 2 um of the outline and close each
routing layer beyond that. Metal that touches a pin on its layer is part of
that pin's port, so a wire that ends on a pin meets its own net there.

Clocks and resets
-----------------

``core_clk`` (900 MHz) enters at the west edge beside the spine and
``fab_clk`` (400 MHz) at the east edge. The two are asynchronous, and every
crossing inside the macro is synchronized or acknowledged. One rule of the
register interface depends on the ratio: the JOBS count stays exact across
a core reset while the ``fab_clk`` period is at most four ``core_clk``
periods, so keep ``fab_clk`` above a quarter of ``core_clk`` (225 MHz at
900 MHz, or ``core_clk`` up to 1.6 GHz at 400 MHz). BUSY, ENABLE, STEPS
and the FLAGS clears need no relation between the clocks. In shift mode
both run at 100 MHz with ``scan_en`` held at 1.

``core_rst_n`` can be asserted and released at any time. It passes a
two-flop synchronizer, and the pulse must cover two ``core_clk`` edges. A
pulse of eight edges or more is needed at power-up, so that the count of
completed sets starts from a known state. ``fab_rst_n`` is the AHB-Lite
HRESETn: you must release it synchronously to ``fab_clk``, and it is timed
like the other AHB inputs. In a simulation that starts from unknown values,
hold it low with ``core_clk`` running for at least four fab cycles and six
core cycles, so that the CTRL request and its echo are known when it is
released.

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

The macro is fed on its M9 straps, where the core's grid attaches. The
3% static drop per rail is shared as 1.0% in the tile and 2.0% at the top,
so your grid must hold its own drop to the M9 pins within the core's share.
M8 and M9 inside the outline carry only power.

Scan
----

The macro has 72 scan chains: eight of the top and four in each tile. Chain
7 holds every ``fab_clk`` flop, and the other chains hold only ``core_clk``
flops. ASAP7's scan flop has only an inverted output, so a chain can invert
its data. The flow's scan report (``reports/scan_chains.tsv`` of each
level) lists each chain's length and polarity.
