Top floorplan, power grid and clocking
======================================

The top ``siegenite_tc`` is a 4 x 4 array of the hardened tile ``tc_tile``
with a control spine across its middle. Tile rows 0 and 1 lie north of the
spine and rows 2 and 3 south of it, and every tile turns its pin edge (its
own south edge) towards the spine: rows 0 and 1 are placed R0, rows 2 and 3
mirrored about the x axis (MX). Rows count from the north and columns from
the west, so tile (r, c) is the instance ``u_tile_<r>_<c>``.

The spine holds all of the top's own logic: the A and B input buffers, the
sequencer, the result drain and result buffer, the AHB-Lite registers and
the two L2 register stages. The two channels between rows 0 and 1 and
between rows 2 and 3 carry the pins of rows 0 and 3 and their operand and
control wires. The top routes over the tiles only on M7, in the vertical
direction, and all of its horizontal wiring lies in the spine and those two
channels.

The dimensions on this page come from the run record "Top to detailed
placement, second run", made with the views of the tile placed in "Tile to
detailed placement, second run". The clocking, routing and power figures
come from "Top from placement to GDS, first run", made with the views of the
tile routed in "Tile from placement to GDS, first run".

Dimensions
----------

The tile's side comes from the tile's own floorplan, which sizes a square
core to 52% utilization after the scan swap and adds a 2.16 um margin. That
gave 67.23 um, and the side has been frozen since the RTL freeze: the
setting ``frozen_core_side`` holds the core at 62.91 um whatever the
netlist's area, and the floorplan fails if the cells would need more.
Everything else is derived from it by the floorplan script,
which reads the tile's abstract, so a new tile size moves the array without
a change of settings.

Horizontal positions sit on a 0.432 um grid, the least common multiple of
the 0.054 um site and the 0.048 um M5 pitch, so that the tiles' M5 pins
meet the top's tracks. Vertical positions sit on the 0.27 um row grid.

Spine height
~~~~~~~~~~~~

The spine must carry about 1,050 horizontal wires: the L2 bus (544), A rows
1 and 2 (256), the tiles' scan chains (128) and about 120 control and
crossing nets. M4 and M6 give 1/0.048 + 1/0.064 = 36.5 tracks per um, so
at 60% use the wires need 1,050 / (36.5 x 0.6) = 48.0 um.

The west edge beside the spine holds 1,060 pins (``a_data``, ``a_valid``,
``a_ready``, ``l2_in``, ``core_clk`` and ``core_rst_n``). At an average
pitch of 0.048 um, alternating M4 and M6, they span 50.88 um, and 2.16 um
is kept clear at each end, beside the tiles' halos, for 55.20 um. The pins
set the height. Rounded up to whole rows, the spine is 55.35 um (205 rows).

Channels, margins and die
~~~~~~~~~~~~~~~~~~~~~~~~~

Every channel and margin must be 10 um or less.

=================================  ==========  ================================
dimension                          value (um)  derivation
=================================  ==========  ================================
tile side                          67.230      tile floorplan
column pitch                       72.576      67.23 + 5.4, down to 0.432 grid
channel between columns            5.346       pitch less tile side
channel between rows 0-1 and 2-3   9.990       10, down to row grid (37 rows)
spine                              55.350      pins beside it, up to row grid
west margin                        5.184       5.4, down to 0.432 grid
east margin                        5.346       what rounds the die up to grid
north and south margins            5.400       20 rows
core inset from the die edge       2.160       rows start here
tile halo                          2.160       no rows within it
die width                          295.488     2 margins, 4 tiles, 3 channels
die height                         355.050     2 margins, 4 tiles, 2 channels,
                                               spine
=================================  ==========  ================================

The vertical channels and the strips beside the tiles hold no cells. Their
row pieces are narrower than 14 um, would get no tap cell, and are dropped
when the rows are cut around the tiles. The rows that remain (239 of them,
18,789 um2) lie in the spine, in the two inner channels and in thin strips
along the north and south edges.

Cells
~~~~~

Synthesis gives the top 14,509 cells (2,531 um2) beside the 16 tiles, of
which 6,511 are flops and 10 are clock gates. The scan swap adds 475 um2, so
the cells fill 16.0% of the rows before placement. Placement repair adds
buffers for the long wires across the spine, and the placed top fills 30.8%
of the rows.

Placement guides
----------------

The spine's registers are guided into boxes by their instance names. A box
holds only its own cells while the placer runs, so each is sized to be
about half full. The boxes steer the global placement and are released
after it, because the resizer puts each new buffer into its driver's box
wherever the buffer stands, and legalization would then drag the buffer
back into the box. Their sizes are kept in the placement report
``guides.tsv``.

==============  ==============================================  ==========================
guide           instances                                       place
==============  ==============================================  ==========================
``b_<c>``       ``u_operand_bcast.b_head_q``, ``b_tail_q``,     under column c, north
                bits 128c to 128c + 127                         part of the spine
``result_<c>``  ``u_result_drain.head_q``, ``queue_q``,         under column c, south
                bits 128c to 128c + 127                         part of the spine
``sequencer``   ``u_sequencer.*``                               centre
``registers``   ``u_ahb_regs.*``                                east end, 8 um
``l2_west``     ``u_l2_pass.stage_west_q``                      a quarter of the width
                                                                from the west edge
``l2_east``     ``u_l2_pass.stage_east_q``                      a quarter of the width
                                                                from the east edge
==============  ==============================================  ==========================

The A buffer has no box. A box keeps out every cell that matches none of
its patterns, and the A buffer's input muxes and the hold buffers on
``a_data`` were then placed just east of it. The wires from them back into
the box overflowed global routing at the box's east edge. Without a box,
the placer keeps the A buffer at the west end by its connections.

The B buffer of column c feeds the four tiles of that column, two north and
two south of the spine, and its pins are on the north edge, so it sits in
the north part of the spine. The result buffer of column c collects from
the same four tiles and drives the south edge, so it sits in the south
part. The L2 stages split the 295 um path from ``l2_in`` to ``l2_out`` into
three nearly equal parts.

Pins
----

=======  ==========================  =====================================  ======
edge     span                        ports                                  layers
=======  ==========================  =====================================  ======
west     the spine                   ``a_data``, ``a_valid``, ``a_ready``,  M4, M6
                                     ``l2_in``, ``core_clk``,
                                     ``core_rst_n``
east     the spine                   ``ahb_*``, ``fab_clk``,                M4, M6
                                     ``fab_rst_n``, ``l2_out``,
                                     ``scan_en``, ``scan_in``,
                                     ``scan_out``
north    above column c              ``b_data[128c +: 128]``                M5, M7
north    between columns 1 and 2     ``b_valid``, ``b_ready``               M5, M7
south    below column c              ``res_data[128c +: 128]``              M5, M7
south    between columns 1 and 2     ``res_valid``, ``res_ready``           M5, M7
=======  ==========================  =====================================  ======

Within a span the pins alternate between the two layers and sit on
tracks. On the west edge ``a_data`` rows 0 and 1 are at the north end and
rows 2 and 3 at the south end, with ``l2_in`` and ``core_clk`` between them,
so that ``core_clk`` enters at the middle of the spine. The pins are placed
by the settings' groups, and the pin stage fails on a port that is in no
group or in two.

Power grid
----------

====== ============== ========== ========== ========================================
layer  direction      width (um) pitch (um) use
====== ============== ========== ========== ========================================
M1     horizontal     0.018      row        rails in the spine and channels
M2     horizontal     0.018      row        rails, joined to M1
M7     vertical       0.544      10.8       straps over the whole die, joined to
                                            the M2 rails and the tiles' M6 pins
M8     horizontal     1.6        10.8       mesh over the whole die
M9     vertical       1.6        10.8       mesh, the block's supply pins
====== ============== ========== ========== ========================================

Each pitch holds one VDD and one VSS strap, 5.4 um apart. The M2 rails and
the tiles' M6 pins join the M7 straps through vias with a cut pitch of
0.078 um, and M8 joins M9 with a cut pitch of 0.114 um, because the default
via arrays on these layers break the rule deck's spacing. From the rails
the vias stand as stacks through M3 to M6, whose V6 cuts then stand 46 nm
apart (the deck asks for 45). M8 and M9 carry no signal
wires. The kit gives M8 and M9 no resistance, so the grid check sets them
to 8.4e-3 and 8.9e-3 ohm per square, the values of the extraction rules.
The block is fed on its M9 straps, and the top's share of the static drop
is 2.0% of the supply.

The power stage and the final stage both fail unless every supply pin is
on VDD or VSS and the connectivity check finds every shape of both nets
joined. The filled top passes both checks. The via stacks under the wide
M7 straps break the deck's rules that vias be as wide as the metal across
them and that M5 be at most 0.48 um wide. Stock blocks break these rules
too, and the sign-off command does not judge them.

Scan
----

Every top flop becomes an SDFH after the floorplan and is stitched by
location after the first global placement.

=====  ===================  ===================================================
chain  flops                order
=====  ===================  ===================================================
0-6    ``core_clk`` flops   seven stripes from west to east, each run up its
                            west half and back down its east half in 5.4 um
                            bands
7      ``fab_clk`` flops    one chain, and no other chain holds them
8-71   tile chains          ``scan_in[8 + 4t + k]`` to tile t's chain k, wired
                            in the RTL and checked to pass through
=====  ===================  ===================================================

No chain ends on a synchronizer's first stage (``*meta_q*``) or on a flop
that drives a port. The stitch writes the length, clock and polarity of
every chain to ``scan_chains.tsv``. SDFH has only an inverted output, so a
chain of odd length inverts its data.

Most flops sit behind clock gates (5,120 of the 6,430 ``core_clk`` flops in
the placed top). The stitch takes each flop's clock from the timer, and the
floorplan check traces each flop's clock pin back through buffers,
inverters and clock gates to its port.

Clocks
------

``core_clk`` enters at the middle of the west edge of the spine, and
``fab_clk`` at the east edge. Both trees are built by the tree builder of
BUFx12f alone, with a skew bound of 30 ps and clock wires estimated on M5,
because the kit's default clock wire has 2.7 times the resistance of M5.
The clock slew limit is 60 ps at SS.

Each of the ten clock gates of the RTL enables 512 flops that lie over all
four tile columns. Before the tree is built, the layout copies every gate
for each tile column and band (north of, in or south of the spine) that
its flops lie in, and again so that no copy drives more than 64 flops.
The 83 gate cells each stand at the centre of their flops, with the gate's
own clock, enable and test enable, and their trees (two levels each) are
built first. The main tree then starts at the ports and counts each gate's
clock pin with the time behind it. It is 12 levels deep and has 13,238 um
of wire.

The tiles' timing views carry the tiles' own insertion delay, its earliest
and its latest path, and the tree builder balances the tile clock pins
against the top's flops with both. The spread between the two matters as
much as the delay itself: when the tile's gated accumulator entries came
14 to 18 ps after its other registers, the top's tree reached the tiles
45 ps later and failed the clock report. The tile's clock gates are
therefore sized to ICGx3 and its tree is balanced to 10 ps, so that all of
its registers lie within 118.8 to 136.0 ps at SS (run record "Top clock
tree after the tile's pipeline change"). The paths between the spine's flops
and the tiles' pin registers are timed through the views, and meet setup
and hold at SS and at FF.

A trunk of BUFx12f along the spine's middle line from the port to the
centre, with the tree built below it, was tried as well. The tree builder
adds a root buffer at every net that it starts from, so the trunk cost at
least one stage more than the tree builder's own tree, which already runs
along the spine's middle line from the port. With the trunk the tile pins
were reached 60 to 100 ps later, so no trunk is laid.

``fab_clk`` has a tree of 5 buffers in the east end of the spine for its 81
flops, which lie in the ``registers`` box.

The figures below were taken at the final top of release 1.0, on extracted
wires, with derates. The clock reports of release 1.1 are in the
integration notes.
Latency and skew are over the register clock pins, and a tile's clock pin
counts with the tile's insertion delay.

=========  ======  ============  =========
clock      corner  latency (ps)  skew (ps)
=========  ======  ============  =========
core_clk   SS      262 to 339    77.1
core_clk   FF      165 to 212    46.9
fab_clk    SS      50 to 62      11.7
fab_clk    FF      30 to 37      7.1
=========  ======  ============  =========

The depth of the ``core_clk`` tree costs hold. With 5% derates on up to 339
ps of latency, flops on different gated branches and the inputs with a
minimum delay of 0 miss hold right after the tree. Hold repair may
therefore add twice its usual share of buffers at the top, and the tree
and global routing stages added 7,709 hold buffers between them.

Routing
-------

Signals run on M2 to M7, and clocks on M4 to M7. The top's wires cross the
tiles on M7 alone: before global routing each tile is closed on M2 to M6 by
obstructions, but for a strip of 1.5 um along its pin edge, open on M5, and
for its M6 supply pins, on which the vias from the M7 straps stand. The
pins are reached on M5 because a via from M4 onto a pin can stand closer
to the tile's own V4 under the pin than the cut spacing allows, and the
abstract holds no cuts. The global routing stage fails on any route guide
on the closed layers over a tile. Global routing keeps 20% of the tracks
of every layer in reserve. It ends with no overflow by the router's count,
and 6 gcell edges in the spine use one track of the reserve. Detailed
routing ends with no rule marker.

The tile's abstract keeps its drawn shapes within 2 um of its edges and
closes the rest of each busy layer. With shapes merged along the pin row,
vias onto the tile pins read as shorts. Metal that touches a pin on its
layer goes into that pin's port, so a wire that ends on a pin meets its own
net ahead of it, not an obstruction.

``scan_en`` reaches all 6,610 scan enable pins (the flops', the clock
gates' and the tiles') through a buffer tree that placement repair builds.
After the tree it has 490 buffers.

Running the flow
----------------

The top's targets are in ``flow/siegenite_tc.mk``, which the makefile
includes. Each ``top-`` target runs the level's own target with
``DESIGN=siegenite_tc``, through the same rules and stage scripts as the
tile, and the top's floorplan and pins come from its own scripts in
``flow/top``. Each stage reads the database of the one before and runs again
only when the content of its inputs changes. Every stage of the top needs
the tile's views, which come from the tile's final routed database. Before
any stage of the top, the tile's own rules build that database or bring it
up to date, and ``make top-gds`` brings the tile's GDS up to date too, so
you can start the top from an empty build folder.

=================================  ==============================================
target                             result in ``build/siegenite_tc``
=================================  ==============================================
``make tile-views``                tile LEF, and Liberty at SS, TT and FF, in
                                   ``build/tile_views``, one session for each
                                   corner
``make top-synth``                 ``synth/netlist.v``, with the tile as a black
                                   box
``make top-floorplan``             ``floorplan.odb``: die, tiles, rows, taps,
                                   guides
``make top-pins``                  ``pins.odb``
``make top-pdn``                   ``pdn.odb``
``make top-scan-swap``             ``scan_swap.odb``
``make top-place-global``          ``place_global.odb``
``make top-scan-stitch``           ``scan_stitch.odb``,
                                   ``reports/scan_chains.tsv``
``make top-place``                 ``place.odb``, ``place.def``, ``place.v`` and
                                   ``reports/place_timing.txt``
``make top-picture``               ``place.png`` and ``place_spine.png``
``make top-check-floorplan``       the floorplan and scan check of ``place.def``
``make top-check-floorplan-bad``   the same check, which must reject a bad
                                   floorplan
``make top-check-endpoints-bad``   the endpoint check, which must reject
                                   constraints without the bound on
                                   ``core_rst_n``
``make top-cts``                   ``cts.odb``, clock trees and repair at SS and FF
``make top-route-global``          ``route_global.odb``, with
                                   ``reports/route_global_congestion.txt``
``make top-route-detail``          ``route_detail.odb``, ``route_detail.spef``
``make top-final``                 ``final.odb``, ``final.def``, ``final.v``,
                                   ``final.spef``
``make top-gds``                   ``final.gds``, with the tile's own GDS in
                                   each of the 16 placements
``make top-signoff-early``         the early sign-off of ``place.def``
``make handoff``                   every view of both levels in
                                   ``build/handoff``, as listed in the
                                   integration notes
=================================  ==============================================

Every layout stage stops on an endpoint that no constraint reaches, on a
constraint that names nothing, on a tile that is loose, off the grid,
outside the core or on another tile, and on a supply pin that is on no
net. The timer lists ``u_reset_sync.meta_q`` as unconstrained because
``core_rst_n`` has no input delay, yet a ``set_max_delay`` times it. An
endpoint with a finite slack is therefore accepted and reported as timed
by a path delay. ``make top-check-endpoints-bad`` removes that bound from a
copy of the constraints and passes only if the floorplan's endpoint check
then stops on ``u_reset_sync.meta_q``.

``make top-check-floorplan`` checks the placed top against the settings and
the routing limits: the rows' utilization (60% at most), the tiles' names,
orientation and grid, every channel and margin (10 um at most), every pin's
edge, span and layer, the routing and supply layers, the taps of every row,
vias from M6 to M7 on every tile's VDD and VSS, the eight top chains with
their clocks and ends, and the 64 tile chains. The tile is checked by the
same script against its own settings. ``make top-check-floorplan-bad`` runs
it on a generated floorplan with known faults, clock gates among its cells
(``tests/cases/floorplan_top_bad``), and passes only if the check rejects it
for each fault that the case lists.

Results
-------

Setup and TNS are at SS in the functional mode. The placed top is timed with
ideal clocks at SS alone, the final top on extracted wires at SS and FF with
propagated clocks. The figures are those of "Top from placement to GDS,
third run".

==============================  ==========  ==========
figure                          placed      final
==============================  ==========  ==========
worst setup slack, SS           +91.1 ps    +98.6 ps
total negative slack, SS        0           0
worst hold slack, SS            -6.0 ps     +21.6 ps
worst hold slack, FF            -           +5.8 ps
cells of the top                -           47,212
rows filled                     28.3%       33.3%
rule markers                    -           0
==============================  ==========  ==========

The hold misses of the placed top are on the A buffer, whose inputs have a
minimum delay of 0, and are left to hold repair after the clock tree. The
routed wire is 841,150 um on M2 to M7. The sign-off command's whole run of
this layout read +98.3 ps of setup at SS and +5.9 ps of hold at FF.
