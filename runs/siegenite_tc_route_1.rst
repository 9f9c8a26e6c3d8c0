Top from placement to GDS, first run
====================================

This run took the top from its placed database through clock tree synthesis,
timing repair, global and detailed routing, fill, the final database and a
GDS with the tile's own GDS merged in. The RTL and netlists are those of
"Tile from placement to GDS, first run", and the tile's final database came
out the same byte for byte. Because the settings and the shared stage
scripts changed, the top was rebuilt from its floorplan. It was run on 4
threads as ``make top-gds``, and was followed by ``signoff run
signoff/siegenite_tc.toml --out build/signoff/siegenite_tc_full -j 4``.

Changes to the flow
-------------------

The top uses the tile's stage scripts for the tree, both routing stages and
the fill, driven by the top's settings. The shared scripts gained what the
top needs, each step taken only where the settings ask for it:

- Every clock gets its own latency and skew figures, and a hardened block's
  clock pin counts with the insertion delay of its timing view.
- Hold repair may add 40% new buffers at the top, against the default 20%.
- Before global routing, each tile is closed on M2 to M6 by obstructions,
  but for a strip of 1.5 um along its pin edge and for its M6 supply pins,
  on which the vias from the M7 straps stand. The stage fails on any route
  guide on those layers over a tile.
- The final stage runs the grid check again on the filled layout.
- The GDS step replaces each tile's abstract with the tile's GDS, joins the
  tile's cells to the top's cells of the same name, and checks that the
  file holds ``tc_tile`` once, placed 16 times.

Two changes came from failed attempts in this run, described below: the A
buffer lost its placement guide, and the tile's abstract now keeps the
drawn shapes near its edges.

The global routing adjustment is 0.2 on M2 to M7 at the top, against 0.25
at the tile. At 0.25, 24 gcell edges beside the west edge's pins went one
track past the adjusted capacity. At 0.2, 6 did, and at 0.15, 4.

Clock tree
----------

The tree builder balances the tiles' clock pins against the top's flops
with the insertion delay of the tiles' views (111 to 130 ps at SS). It
reaches the tile pins from 173 ps at SS, so that the tiles' registers come
at 287 ps and later, and the top's flops up to 359 ps. ``core_clk`` took 379
BUFx12f in 13 levels over 14,982 um of wire, and ``fab_clk`` 5 in 2 levels
in the east end. The tree builder's own log reads::

   [WARNING CTS-0927] core_clk reaches a clock gate or divider 182.8 ps before its last register. Reports count that as skew; it passes -max_skew.
   [INFO CTS-0901]  Latency 199.2 - 355.9 ps, skew 156.7 ps, largest slew at a register 45.5 ps, wire 14982 um

The ten clock gates each drive 512 flops spread across the four tile
columns, through 13 to 32 buffers behind each gate. Trials with sink
clusters of 40 and a 60 um diameter, buffers 80 um apart or a skew limit of
60 ps left the depth at 12 or 13 levels and the hold misses as they were.
``-clone_clock_gates`` made no copies.

Hold
----

The depth of the tree and the 5% derates on it leave many paths short of
hold: flop to flop scan paths between different gated branches, and inputs
with a minimum delay of 0 from the mean arrival into the A buffer and the
west L2 stage. Right after the tree, 4,131 endpoints missed the 6 ps
margin (worst -44.0 ps at SS, -30.1 ps at FF). At the default share of
new buffers, repair stopped at 6,155 buffers with hold still at -17.0 ps at
FF (RSZ-0508). At 40% it added 8,934 and met hold. Global routing added
5,686 more.

Global routing
--------------

The first global route with the A buffer in its guide box (x 2.2 to 22.2 um)
failed::

   [WARNING GRT-1285] 2700 nets must cross the edge of the area from (0.0, 98.6) to (21.7, 221.7) um, but at these settings the router counts 2629 tracks across it, so the route can't finish.

The guide keeps every cell that matches no pattern out of its box, so the
A buffer's input muxes (AO32) and the hold buffers on ``a_data`` were placed
just east of it. Of the 2,502 nets across x = 21.5 um, 322 ran from the
muxes and 475 from buffers back into the box. Without tile obstructions and
at an adjustment of 0.15 the route still overflowed there by 580 tracks. With
the guide removed, the first global route came out almost clean:

=======================================  ============  =============
figure (first global route)              A guide kept  A guide taken
=======================================  ============  =============
tracks over the adjusted capacity        1,375         2
worst gcell                              113%          101%
=======================================  ============  =============

With the final settings, global routing ended with no overflow by the
router's count, and 21 gcell edges one track over the adjusted capacity,
each with free tracks::

   [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
   overflow 21 tracks, worst gcell at (39.6, 171.3) um: 74 of 72 tracks (103%), M2 15/15, M3 17/16, M4 13/12, M5 11/11, M6 9/9, M7 9/9

The fullest gcell is in the spine under column 0, at the edge of the result
drain's former box. Over the tiles the obstructions count as used tracks, so
the share of used tracks is only meaningful in the spine and the channels.
In the spine, 1,876 of its 51,800 gcells are 90% full or more. No route
guide lies on M2 to M6 over a tile, and the final DEF has no wire on those
layers there outside the pin strips.

Repair on the global routes inserted 10,273 buffers in 9,123 nets, most of
them on nets into or over the tiles, where the repair asks for sharper
edges (RSZ-9972). The top's cells grew from 37,646 after the tree to
53,515.

Detailed routing
----------------

The first detailed route ended with 107 markers, 95 of them shorts on M5 at
tile pins, such as::

   violation type: Short
   	srcs: net:net15936 inst:u_tile_1_0
   	bbox = (7.9200, 205.2000) - (7.9440, 205.2910) on Layer M5

The tile's abstract had merged its shapes into one obstruction along the
pin row (``RECT 2.256 0 64.392 0.084`` on M5, and ``RECT 2.256 0.084 33.624
2.292`` behind it), so a via onto a pin whose enclosure reached 7 nm past
the pin's end read as a short. The tile views now write the abstract with
the drawn shapes within 2 um of its edges and each busy layer closed beyond
them. The detailed route then closed with no markers in 5 rounds.

Results
-------

Setup and its TNS are at SS in the functional mode. Latency and skew are
over the register clock pins with derates, the tiles' pins counted with
their insertion delay. Utilization is of the rows. The placement figures are
with ideal clocks at SS alone.

==============================  =========  =========  ============  ============  =========
figure                          placement  tree       global route  detail route  final
==============================  =========  =========  ============  ============  =========
WNS setup, SS (ps)              +71.1      +45.6      +65.4         +91.3         +91.3
TNS setup, SS (ps)              0          0          0             0             0
worst hold, SS (ps)             -6.3       +20.5      +25.6         +25.1         +25.1
worst hold, FF (ps)             -          +6.0       +7.6          +6.3          +6.3
core_clk latency, SS (ps)       -          296-374    312-398       287-359       287-359
core_clk skew, SS (ps)          -          77.5       85.3          71.9          71.9
core_clk latency, FF (ps)       -          184-235    198-259       179-225       179-225
core_clk skew, FF (ps)          -          51.1       60.9          46.5          46.5
fab_clk latency, SS (ps)        -          53-64      53-65         51-63         51-63
fab_clk skew, SS (ps)           -          11.6       11.9          11.7          11.7
fab_clk latency, FF (ps)        -          31-38      32-39         30-38         30-38
fab_clk skew, FF (ps)           -          6.8        7.2           7.2           7.2
utilization of the rows         30.3%      28.2%      36.1%         36.1%         36.1%
tracks over adjusted capacity   -          -          21            -             -
DRC markers                     -          -          -             0             0
==============================  =========  =========  ============  ============  =========

The tree and global route figures are timed on estimated wires, the last two
on extracted ones. The routed wire is 850,289 um with 487,876 vias, on M2
to M7. Every cell is LVT. The fill stage found every VDD and VSS pin on the
grid, and the rule check of the filled layout found no marker.

Times on 4 threads: floorplan to placement 27 s, tree 15 s, global route
38 s, detailed route 37 s, fill and final views 13 s, GDS 63 s. The tile's
stages ran again because the shared scripts changed, and its final
database, DEF, netlist and GDS came out the same. Its abstract changed as
described above.

Sign-off
--------

The full sign-off of ``final.def`` and ``final.gds`` was started right after
the GDS, with 4 jobs, while a sign-off of the tile ran beside it. It had not
ended when this record was written, 37 minutes in, and its DRC had checked
16 of its 216 windows. These checks had ended:

===========  ======  ======================================================
check        result  items
===========  ======  ======================================================
structure    FAIL    10 constant outputs (``ahb_hrdata[18]`` and more) and
                     17 unread inputs (``ahb_htrans[0]``, ``ahb_hwdata[16]``
                     and more) are not listed as allowed
crossings    FAIL    147 crossings have no entry, among them ``core_rst_n``
                     into ``u_reset_sync.meta_q`` and the ``core_clk`` to
                     ``fab_clk`` synchronizers of ``u_ahb_regs``
lock, size,  PASS    and placement, grid, lvs, rtl, equiv, parasitics,
design               electrical, slack, corners, power, bench, coverage,
                     ir, macros, clocks, constrained and sdc
===========  ======  ======================================================

The DRC windows that had ended hold thousands of markers, most of them on
the top's power grid in the spine, for example at (183.2, 172.5) um::

   V6.S.1-2-3 : Min. spacing between V6 : 45nm      edge-pair: (183.275,172.514;183.275,172.546)|(183.241,172.546;183.241,172.514)
   V6.M7.AUX.2 : V6 must exactly be the same width as M7 along the direction perpendicular to the M7 length

==============  ========  ==============  ========
rule            markers   rule            markers
==============  ========  ==============  ========
V2.M3.AUX.2     9,041     LIG.S.4-5       2,351
V5.M6.AUX.2     8,234     unnamed         2,345
V6.M7.AUX.2     5,556     M5.W.2          697
V7.M8.AUX.2     5,229     M5.S.5          612
V4.M5.AUX.2     4,879     GATE.S.1        144
V6.S.1-2-3      4,859     others          99
M4.S.5          2,452
==============  ========  ==============  ========

The grid joins the M2 rails straight to the M7 straps, and pdngen builds
that as a stack of default via arrays through M3 to M6: V6 cuts 34 nm apart,
pads on M3 to M6 that are not as wide as the vias across them, and M5 pads
wider than 0.48 um. The M7 to M8 vias have no cut pitch either. The tile
joins its rails to M5 straps and passed the deck. The markers on LIG, GATE
and M4 were not traced to their cause in this run.

Not done
--------

The top's power grid fails the rule deck at its via stacks, as above, so
the layout is not clean, although the router's own check found no marker.

Not done in this run: timing repair after detailed routing, the shift-mode
constraints in the layout stages, flat timing across the tiles, and the
project's own checks of the routed top (``make top-check-floorplan`` was not
run again). The tree was left to the tree builder's own topology rather than
a trunk of our own along the spine, and its depth is the root of the 14,620
hold buffers. Reaching the tile pins earlier would lower every latency and
the cost of the derates with it. The count of tracks over the adjusted
capacity is not zero at 0.2, although the router counted free tracks on
every such edge.
