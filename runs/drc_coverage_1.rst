DRC windows checked
===================

The sign-off command runs the kit's DRC deck on a drawn sample of 10 um
windows: 36 of the tile's 49 and 216 of the top's 1,080 in each run,
favouring the windows with the most wires. Other windows are drawn with
``--seed N``. These runs add draws on the layouts of this release, each
``signoff run signoff/LEVEL.toml --only drc --seed N --out
build/signoff/NAME``, and ``scripts/drc_windows.py`` counts the windows that
each run's clips cover. It finds each clip's window from the centre of its
shapes, fails on a run folder without clips, and names the part of the die
that each window lies in.

Tile
----

Seeds 1 to 13 and 22, each on 2 to 4 threads, on the tile's routed GDS (the
layout of tc_tile_route_1, rebuilt the same). Every run passed the deck
(``PASS drc 3 of 3 items``), with 11,940 to 12,265 markers in the 10 or 11
rules that stock blocks also break, which are not judged. Seeds 14 to 21
and 23 were started and stopped before their deck had run: their draws
held no window that the earlier seeds had missed, and seed 22's held the
last one, so only seed 22 was run to its end::

   drc_windows: tile_drc_s1: 36 windows, 36 not in an earlier run, union 36
   drc_windows: tile_drc_s2: 36 windows, 6 not in an earlier run, union 42
   drc_windows: tile_drc_s3: 36 windows, 2 not in an earlier run, union 44
   drc_windows: tile_drc_s4: 36 windows, 0 not in an earlier run, union 44
   drc_windows: tile_drc_s5: 36 windows, 1 not in an earlier run, union 45
   drc_windows: tile_drc_s6: 36 windows, 0 not in an earlier run, union 45
   drc_windows: tile_drc_s7: 36 windows, 0 not in an earlier run, union 45
   drc_windows: tile_drc_s8: 36 windows, 0 not in an earlier run, union 45
   drc_windows: tile_drc_s9: 36 windows, 0 not in an earlier run, union 45
   drc_windows: tile_drc_s10: 36 windows, 1 not in an earlier run, union 46
   drc_windows: tile_drc_s11: 36 windows, 1 not in an earlier run, union 47
   drc_windows: tile_drc_s12: 36 windows, 1 not in an earlier run, union 48
   drc_windows: tile_drc_s13: 36 windows, 0 not in an earlier run, union 48
   drc_windows: tile_drc_s22: 36 windows, 1 not in an earlier run, union 49
   drc_windows: union 49 of 49 windows

Every one of the tile's 49 windows has been checked in some draw. The
tile stands sixteen times in the die, unchanged, so this holds for each
instance.

Top
---

Three draws on the top's routed GDS of siegenite_tc_signoff_4, with the
tile merged: that run's own (the default seed), and seeds 3 and 4 on 3
threads each, beside other runs (6,178 and 6,046 s). Each passed the deck,
with about 200,000 markers in the 15 stock rules. The two earlier draws of
the third top run were on a layout that has since changed and are not
counted here::

   drc_windows: siegenite_tc: 216 windows, 216 not in an earlier run, union 216
   drc_windows: top_drc_s3: 216 windows, 94 not in an earlier run, union 310
   drc_windows: top_drc_s4: 216 windows, 73 not in an earlier run, union 383
   drc_windows: union 383 of 1080 windows
   drc_windows: channel: 91 of 208 windows checked
   drc_windows: margin: 38 of 116 windows checked
   drc_windows: over a tile: 95 of 576 windows checked
   drc_windows: spine: 159 of 180 windows checked
   drc_windows: map, north at the top, # checked, . not

A window counts as over a tile when it lies wholly inside a tile's
outline, as spine when it crosses the band between tile rows 1 and 2
(y = 149.85 to 205.20 um), as margin when it reaches past the tile array
towards the die edge, and as channel otherwise (the channels between
columns and between rows 0 and 1 and rows 2 and 3). The spine, which holds
all of the top's own logic and most of its wires, is nearly covered (159 of
180). Most windows over the tiles were not drawn, because the draw favours
the spine's wires; their contents below M7 are the tile's own layout, which
the tile's draws cover in full, and what the top adds there is its M7 to M9
straps and M7 wires. The map, north at the top, with ``#`` for a checked
window::

   .###.....###.#.....#....#.##.#
   ......#....#.#............##..
   .....#...#...............#...#
   .#......................###.#.
   .###.....#....................
   ........#...#...#........#....
   ..###...#...#..##.............
   #######.##############.#.#.#.#
   ####.#..####....##......#####.
   .#....##..#...#...##..........
   ....#.......#........#..#.....
   .#..#..#................#.#..#
   ..#..............#.##..#..#..#
   #.........#....#.............#
   ............#.................
   #############.################
   ######.######.#######.#.######
   #####..#######.####.##########
   ######.#.###########..#.######
   ######.######.##.####.#.######
   ####################.#######.#
   .#..#....#.#.#...........#....
   ....#...##.#...........#..#...
   #.#.##....#........#...#....#.
   .##.....#..#............#.....
   ..#..#......#........#........
   ......#......#.....##.........
   #.##.....####....###....####.#
   #######.########.#############
   ....#...#.....#.....#.........
   ...#...#......#...............
   ...#.......#....#.............
   ...#.....#.................#..
   .......#.......#.#....#.......
   ...#..##......#.....#.#..#....
   .#.#....#.#.##....###...####..
