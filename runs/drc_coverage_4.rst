DRC windows of release 1.3
==========================

Release 1.3 laid the top out again (run record "Handshake define: the top
laid out again and signed off"), so the draws of release 1.2's top ("DRC
windows of release 1.2") no longer count for it. The tile's GDS is release
1.1's byte for byte (sha256 starting ``5c48de54560f5ee2``), so all 49 of
its windows stay checked by the draws recorded in "DRC windows of release
1.1".

On the new top GDS (sha256 starting ``131d5666da795d7f``) the work tree's
whole run siegenite_tc_signoff_7 and six more draws ran to their end. Each
extra draw was ``signoff run signoff/siegenite_tc.toml --only drc --seed N
-j 2 --out build/signoff/top_drc_sN``, two or four at a time beside the
sign-off runs, and took 2,768 to 2,890 s. Each passed the deck (``PASS drc
3 of 3 items``) with 193,553 to 201,070 markers in the 14 or 15 rules that
stock blocks also break, which are not judged. The release run's own draw,
on the same GDS, held the same 216 windows as the work tree's.
``scripts/drc_windows.py`` counted the windows, and wrote the map
``runs/drc_windows_top_8.txt``::

   drc_windows: build/signoff/siegenite_tc: 216 windows, 216 not in an earlier run, union 216
   drc_windows: build/signoff/top_drc_s6: 216 windows, 100 not in an earlier run, union 316
   drc_windows: build/signoff/top_drc_s8: 216 windows, 64 not in an earlier run, union 380
   drc_windows: build/signoff/top_drc_s9: 216 windows, 56 not in an earlier run, union 436
   drc_windows: build/signoff/top_drc_s10: 216 windows, 46 not in an earlier run, union 482
   drc_windows: build/signoff/top_drc_s12: 216 windows, 43 not in an earlier run, union 525
   drc_windows: build/signoff/top_drc_s13: 216 windows, 30 not in an earlier run, union 555
   drc_windows: union 555 of 1080 windows
   drc_windows: channel: 125 of 208 windows checked
   drc_windows: margin: 74 of 116 windows checked
   drc_windows: over a tile: 185 of 576 windows checked
   drc_windows: spine: 171 of 180 windows checked

A first draw with seed 6, started on the layout before the clock tree's
skew limit was changed, was stopped when that layout was replaced and is
not counted. The other 525 windows of the new top have not been checked.
The windows over the tiles hold the tile's own layout, which the tile's
draws cover in full; the top's wires over them were checked in 185 of 576.
