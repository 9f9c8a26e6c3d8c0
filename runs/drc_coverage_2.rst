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

The whole run tc_tile_signoff_4 and nine extra draws ran to their end, each
on 2 or 3 threads beside other runs, and each passed the deck with 11,291 to
11,867 markers in the 10 or 11 rules that stock blocks also break, which are
not judged::

   drc_windows: build/signoff/tc_tile: 36 windows, 36 not in an earlier run, union 36
   drc_windows: build/signoff/tile_drc_s4: 36 windows, 4 not in an earlier run, union 40
   drc_windows: build/signoff/tile_drc_s5: 36 windows, 2 not in an earlier run, union 42
   drc_windows: build/signoff/tile_drc_s13: 36 windows, 1 not in an earlier run, union 43
   drc_windows: build/signoff/tile_drc_s18: 36 windows, 1 not in an earlier run, union 44
   drc_windows: build/signoff/tile_drc_s100: 36 windows, 1 not in an earlier run, union 45
   drc_windows: build/signoff/tile_drc_s202: 36 windows, 1 not in an earlier run, union 46
   drc_windows: build/signoff/tile_drc_s301: 36 windows, 1 not in an earlier run, union 47
   drc_windows: build/signoff/tile_drc_s501: 36 windows, 1 not in an earlier run, union 48
   drc_windows: build/signoff/tile_drc_s703: 36 windows, 1 not in an earlier run, union 49
   drc_windows: union 49 of 49 windows

Every one of the tile's 49 windows has been checked in some draw. The
tile's frozen core now leaves a strip along its north edge without logic,
so the windows there hold few wires and were drawn rarely: 37 more draws
(seeds 6 to 12, 14 to 17, 19, 101, 200, 201, 300, 400 to 404, 500, 600 to
605, 700 to 702 and 800 to 805) held no window that the draws before them
had not, and were stopped once their clips were written. Seeds 1 to 3 were
started and stopped before their deck had run, for the machine's load, and
are not counted. The tile stands sixteen times in the die, unchanged, so
this holds for each instance.

Top
---

Two draws on the top's routed GDS of siegenite_tc_clock_3, with the tile
merged: the whole run siegenite_tc_signoff_5's own (the default seed) and
seed 5, on 2 threads and at low priority beside every other run of the
release (13,867 s). Each passed the deck, with about 200,000
markers in the 15 stock rules. The release run's own draw, on the same
GDS, is the default one again::

   drc_windows: build/signoff/siegenite_tc: 216 windows, 216 not in an earlier run, union 216
   drc_windows: build/signoff/top_drc_s5: 216 windows, 104 not in an earlier run, union 320
   drc_windows: union 320 of 1080 windows
   drc_windows: channel: 77 of 208 windows checked
   drc_windows: margin: 32 of 116 windows checked
   drc_windows: over a tile: 56 of 576 windows checked
   drc_windows: spine: 155 of 180 windows checked

Parts are counted as in "DRC windows checked": over a tile when a window
lies wholly inside a tile's outline, spine when it crosses the band between
tile rows 1 and 2 (y = 149.85 to 205.20 um), margin when it reaches past the
tile array towards the die edge, and channel otherwise. The other 760
windows of the top have not been checked. Their contents below M7 over the
tiles are the tile's own layout, which the tile's draws cover in full. The
map, north at the top, with ``#`` for a checked window::

   ...#.....#.#.......#.#....#..#
   .............#................
   .....#.......................#
   .##.....................####..
   ..##..........................
   ....#...#................#....
   ...#........#.................
   ######...###############..##.#
   #........###.....###.....##...
   .#....###.#........#........##
   ....#...................#.....
   .#............#.........#.....
   .#...............#..#.#.......
   ..#............#..............
   .....#.........#..............
   #####.#####################..#
   ######.#####..#######.########
   ######.#.####..#.######.######
   ##############.########.######
   #############..#.#.#..#.######
   #####.##############.#######.#
   .........#.#.#..........#.....
   .........#....#........#..#...
   ....#..................#....#.
   ...................##........#
   ............#...#....#........
   .................##...........
   ..#..#...####.....###....#...#
   ############..#####.#..#######
   ....#....................#....
   .......#..#...##......#.......
   #..............##............#
   ...#..........................
   ..#....#......................
   ...#..##.........#....#.......
   #.##....####....#.##..###..#..
