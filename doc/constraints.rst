Siegenite-TC timing constraints
===============================

Each hardened level has one constraint file for each mode. A mode file
creates the clocks and sets the case analysis of ``scan_en``, then sources
the common file of its level from its own folder. The common file holds the
uncertainty, the derates, the port drive and load and every functional
port budget, so the two modes cannot drift apart. The scan port delays
depend on the mode and stay in the mode files.

==================  ============================  ============================
level               functional mode               scan shift mode
==================  ============================  ============================
``siegenite_tc``    ``siegenite_tc_func.sdc``     ``siegenite_tc_shift.sdc``
``tc_tile``         ``tc_tile_func.sdc``          ``tc_tile_shift.sdc``
==================  ============================  ============================

The common files are ``siegenite_tc_common.sdc`` and ``tc_tile_common.sdc``.
All files are in ``constraints/`` and use the kit's units, ps and fF. Read
a mode file by its own path, because it finds the common file next to it.

Clocks
------

=============  ===========  ==========  =================  ==============
clock          functional   shift       setup uncertainty  hold uncertainty
=============  ===========  ==========  =================  ==============
``core_clk``   1111 ps      10000 ps    33 ps              8 ps
``fab_clk``    2500 ps      10000 ps    75 ps              8 ps
=============  ===========  ==========  =================  ==============

The setup uncertainty is 3% of the functional period of each clock, and
the same values apply in shift mode. The tile has ``core_clk`` only. Cell
and net delays are derated by 5% in both directions (0.95 early, 1.05 late)
in every mode.

In functional mode ``scan_en`` is held at 0 by case analysis. In shift
mode it is held at 1, so the chains run through the SI pins and every clock
gate is open. The functional port budgets below apply in both modes,
because a port's arrival is set by the logic outside and does not scale
with the period.

Port budgets of the top
-----------------------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF. The delays count from the mean clock arrival at the block's
registers, which the common file takes from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``. Before the clock tree is
built this is the ideal clock edge. After it, a register near the mean
arrival serves as the reference pin, so the flow must set
``::clock_tree_built`` to 1 and source the constraints again between clock
tree synthesis and timing repair.

=================================================  ==========  =======  ==========
ports                                              clock       max      share
=================================================  ==========  =======  ==========
``a_data``, ``a_valid``, ``a_ready``               core_clk    500 ps   45%
``b_data``, ``b_valid``, ``b_ready``               core_clk    555 ps   50%
``res_data``, ``res_valid``, ``res_ready``         core_clk    500 ps   45%
``l2_in``, ``l2_out``                              core_clk    555 ps   50%
``ahb_*``, ``fab_rst_n``                           fab_clk     1000 ps  40%
=================================================  ==========  =======  ==========

The same maximum applies to inputs and outputs, and every minimum is 0 ps,
so each clocked port keeps its hold check. The share is the part of the
functional period that the logic outside the block uses. An input at
500 ps, for example, leaves 1111 - 500 - 33 = 578 ps for the wire to the
first register and its setup time. The L2 pass-through is timed like any
other core_clk path and has no exception.

Tile budgets
------------

Every tile input is registered at the pin and every output comes from a
flop, so a path between the spine and a tile runs from a register at one
level to a register at the other. The spine gets 70% of the 1111 ps cycle
on these paths and the tile 30%. The tile's inputs (``core_rst_n``,
``op_*``, ``drain_*``) therefore have an input delay of 777.7 ps and
``res_data`` an output delay of 777.7 ps, both against ``at_mean_arrival``.
That leaves the tile 1111 - 777.7 - 33 = 300.3 ps for the wire from its pin
to the pin register, or from its output flop to the pin. The top's own
netlist and the tiles' timing views carry the other 777.7 ps.

Write the tile's timing views from a session in which
``::skip_driving_cells`` is 1 before the constraints are read. The common
file then leaves out ``set_driving_cell``. The timing model would
otherwise count the clock port's driver into every arc and make the top's
hold check optimistic.

Crossings and the core reset
----------------------------

``core_clk`` and ``fab_clk`` are asynchronous. Every path from one to the
other is held to one core_clk period (1111 ps) by ``set_max_delay
-ignore_clock_latency``, and its hold check is removed with
``set_false_path -hold``. The constraints name clocks only, so they need no
instance names and cover every crossing of the specification: the first
stages of the ``tc_sync`` synchronizers, the held STEPS value and the FLAGS
clear mask. The core captures STEPS more than two core_clk periods after
the transfer register loads, so a bound of one period leaves at least a
full cycle of margin for the held values. The same bound keeps the synchronizer
latencies that the register map gives.

``core_rst_n`` has no input delay. Its path to the first stage of the
reset synchronizer is held to 1111 ps from the pin in the same way, and its
hold check is removed. The timer lists the port as missing an input delay
and the synchronizer's first stage as unconstrained, although the path is
timed in the path delay group. ``fab_rst_n`` may be asserted
asynchronously and must be released synchronously to ``fab_clk``, so it is
a clocked AHB input whose delay times the release. Its assertion is not
timed: the registers tolerate it at any edge (specification, Resets).

No clock group and no full false path is used. No exception lies inside one
clock.

Scan ports
----------

Chain 7 holds the fab_clk flops, so ``scan_in[7]`` and ``scan_out[7]`` are
timed against ``fab_clk`` and every other chain against ``core_clk``. The
tile's four chains are all on ``core_clk``.

In shift mode the scan ports get 40% of the 10000 ps period, 4000 ps in
and out. In functional mode ``scan_en`` holds the scan multiplexers on
their data inputs, but the library keeps unconditional setup and hold arcs
on the SI pins, and ``scan_out`` follows the last flop of each chain. The
scan ports therefore keep delays in functional mode too, at 40% of the
functional period (444.4 ps against core_clk, 1000 ps against fab_clk).
This keeps those paths constrained without an exception, and every
constraint matches its port before and after the chains are stitched.

Sign-off port entries
---------------------

The specification's limits give budgets only for the top's functional
ports in functional mode and its scan ports in shift mode. The sign-off
configuration of each level must list the other ports that these
constraints drive or delay, with the values above:

* at the top, the driver of ``core_clk``, ``fab_clk``, ``core_rst_n`` and
  ``scan_en``, the budget of ``fab_rst_n``, the scan ports in functional
  mode and the functional ports in shift mode
* at the tile, every port, because its limits give no port budget
