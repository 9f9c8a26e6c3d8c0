Top sign-off, first whole run
=============================

The whole sign-off command ran on the routed top of the run record "Top
from placement to GDS, first run" with ``signoff run
signoff/siegenite_tc.toml -j 4``, beside the tile's passing run. It was
stopped after 45 minutes, while the DRC deck was in its 16th of 216
windows, because the deck alone would have needed about two more hours.
No verdict was printed. These lines come from its log::

   PASS  lock, size, design, placement, grid, lvs, rtl, equiv, parasitics,
         electrical, corners, power, bench, coverage, ir, macros, clocks,
         constrained, sdc, exceptions
   PASS  slack        36 of 36 items passed
         note: timed by the project's Liberty views as given, not flat: tc_tile
   FAIL  structure    4 of 6 items passed
         fail constant_output: 10 constant outputs not listed under [[allow]]
         fail unread_input: 17 unread inputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 147 crossings with no [[crossing]] entry
   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 3868 in routing/violations.txt

Structure and crossings were configuration: the unused register-map bits
and the crossings' schemes were not yet listed. With the allow list and the
crossing entries added, ``--only structure,crossings`` on the same layout
passed both (7 of 7 items each).

Routing fails on end-of-line keep-out markers on M5 where the top's wires
reach the tiles' pin row. The router itself reported no violation against
the tile's abstract, which was written with the pin row open, so the
abstract and the checker disagree about the space at the pins. The DRC
windows that finished found about 45,000 markers, nearly all on the top's
power grid: its M2-to-M7 connection becomes stacked via arrays whose V6
cuts stand 34 nm apart against 45 nm and whose pads are narrower than the
vias, and its M7-to-M8 vias have no cut pitch. The tile, which joins its
rails to M5 straps, passed the deck.

Not reached before the stop: drc, gatesim, mutants, levels, record. These
and the routing and DRC misses are listed in ``signoff/pending``.
