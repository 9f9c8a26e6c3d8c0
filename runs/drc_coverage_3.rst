DRC windows of release 1.2
==========================

Release 1.2 laid the top out again (run record "Register block reset
repair: the top laid out again and signed off"), so the draws of release
1.1's top ("DRC windows of release 1.1") no longer count for it. The tile's
GDS is release 1.1's byte for byte (sha256 starting ``5c48de54560f5ee2``),
so all 49 of its windows stay checked by the draws recorded there.

On the new top GDS (sha256 starting ``850da57aff3633f7``) the work tree's
whole run siegenite_tc_signoff_6 and five more draws ran to their end. Each
extra draw was ``signoff run signoff/siegenite_tc.toml --only drc --seed N
-j 2 or 3 --out build/signoff/top_drc_sN``, beside the sign-off runs, and
took 5,422 to 7,883 s. Each passed the deck (``PASS drc 3 of 3 items``)
with 196,537 to 200,335 markers in the 14 or 15 rules that stock blocks
also break, which are not judged. The release run's own draw, on the same
GDS, held the same 216 windows as the work tree's. Seed 17 was started
with three others at one thread to count its clips, and stopped with them
before its deck ran; it is not counted. ``scripts/drc_windows.py`` counted
the windows, and wrote the map ``runs/drc_windows_top_7.txt``::

   drc_windows: build/signoff/siegenite_tc: 216 windows, 216 not in an earlier run, union 216
   drc_windows: build/signoff/top_drc_s6: 216 windows, 98 not in an earlier run, union 314
   drc_windows: build/signoff/top_drc_s8: 216 windows, 66 not in an earlier run, union 380
   drc_windows: build/signoff/top_drc_s9: 216 windows, 53 not in an earlier run, union 433
   drc_windows: build/signoff/top_drc_s10: 216 windows, 48 not in an earlier run, union 481
   drc_windows: build/signoff/top_drc_s12: 216 windows, 41 not in an earlier run, union 522
   drc_windows: union 522 of 1080 windows
   drc_windows: channel: 118 of 208 windows checked
   drc_windows: margin: 68 of 116 windows checked
   drc_windows: over a tile: 166 of 576 windows checked
   drc_windows: spine: 170 of 180 windows checked

The other 558 windows of the new top have not been checked. The windows
over the tiles hold the tile's own layout, which the tile's draws cover in
full; the top's wires over them were checked in 166 of 576.
