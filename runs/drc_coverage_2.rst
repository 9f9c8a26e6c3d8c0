DRC windows of release 1.1
==========================

The sign-off command runs the kit's DRC deck on a drawn sample of 10 um
windows, favouring those with the most wires: 36 of the tile's 49 and 216
of the top's 1,080 in each run. Release 1.1 changed the tile's layout and
with it the top's, so the draws of release 1.0 (run record "DRC windows
checked") no longer count, and these are drawn again on the layouts of
tc_tile_power_2 and siegenite_tc_clock_3. Each extra draw is ``signoff run
signoff/LEVEL.toml --only drc --seed N -j 2 or 3 --out
build/signoff/NAME``, and ``scripts/drc_windows.py`` counts the windows of
each run's clips. A draw whose clips held no window that the earlier ones
had not was stopped once its clips were written, before its deck ran, and
is not counted.

Tile
----

The whole run tc_tile_signoff_4 and the draws with seeds 4, 5 and 13 ran
to their end, and each passed the deck. Seeds 6 to 12 and 14 to 16 drew no
new window and were stopped::

   drc_windows: build/signoff/tc_tile: 36 windows, 36 not in an earlier run, union 36
   drc_windows: build/signoff/tile_drc_s4: 36 windows, 4 not in an earlier run, union 40
   drc_windows: build/signoff/tile_drc_s5: 36 windows, 2 not in an earlier run, union 42
   drc_windows: build/signoff/tile_drc_s13: 36 windows, 1 not in an earlier run, union 43
   drc_windows: union 43 of 49 windows

Six windows have not been checked: five in the row along the north edge,
which is farthest from the pins and holds the fewest wires, and one in the
second row. The map, north at the top, with ``#`` for a checked window::

   ...#..#
   ######.
   #######
   #######
   #######
   #######
   #######

Top
---

The whole run siegenite_tc_signoff_5 checked 216 windows and passed::

   drc_windows: union 216 of 1080 windows
   drc_windows: channel: 44 of 208 windows checked
   drc_windows: margin: 16 of 116 windows checked
   drc_windows: over a tile: 33 of 576 windows checked
   drc_windows: spine: 123 of 180 windows checked

Parts are counted as in "DRC windows checked": over a tile when a window
lies wholly inside a tile's outline, spine when it crosses the band between
tile rows 1 and 2 (y = 149.85 to 205.20 um), margin when it reaches past the
tile array towards the die edge, and channel otherwise. A draw with seed 5
on 2 threads was still running at the time of this record. The other 864
windows of the top have not been checked.
