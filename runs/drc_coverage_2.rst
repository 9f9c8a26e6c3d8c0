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

Top, draws after the release run
--------------------------------

The top's draws went on after the release run, on the same GDS (sha256
starting ``be2b40a45a2fbc12``). Each draw
was ``signoff run signoff/siegenite_tc.toml --only drc --seed N -j 4 --out
build/signoff/top_drc_sN``, four side by side on the 15 cores. Seeds were
chosen in three rounds. In the first, six draws were started and four ran
to their end. In the second and third, eight were started, their clips were
counted with ``scripts/drc_windows.py`` once written, and the four that
added the most windows to the union ran to their end while the others were
stopped before their deck had run. Twelve draws ran to their end (seeds 6, 8, 9, 10,
12, 17, 18, 19, 21, 22, 23 and 25), each in 4,902 to 5,608 s, and each
passed the deck (``PASS drc 3 of 3 items``) with 195,847 to 200,165 markers
in the 14 or 15 rules that stock blocks also break, which are not judged.
Seeds 7 and 11 were stopped in their deck, to keep the machine at 16
threads, and seeds 13 to 16, 20, 24, 26 and 27 once their clips were
written; none of them is counted. The count over every draw that ran to
its end on this GDS::

   drc_windows: build/signoff/siegenite_tc: 216 windows, 216 not in an earlier run, union 216
   drc_windows: build/signoff/top_drc_s5: 216 windows, 104 not in an earlier run, union 320
   drc_windows: build/signoff/top_drc_s6: 216 windows, 64 not in an earlier run, union 384
   drc_windows: build/signoff/top_drc_s8: 216 windows, 46 not in an earlier run, union 430
   drc_windows: build/signoff/top_drc_s9: 216 windows, 52 not in an earlier run, union 482
   drc_windows: build/signoff/top_drc_s10: 216 windows, 47 not in an earlier run, union 529
   drc_windows: build/signoff/top_drc_s12: 216 windows, 37 not in an earlier run, union 566
   drc_windows: build/signoff/top_drc_s17: 216 windows, 31 not in an earlier run, union 597
   drc_windows: build/signoff/top_drc_s18: 216 windows, 31 not in an earlier run, union 628
   drc_windows: build/signoff/top_drc_s19: 216 windows, 29 not in an earlier run, union 657
   drc_windows: build/signoff/top_drc_s21: 216 windows, 25 not in an earlier run, union 682
   drc_windows: build/signoff/top_drc_s22: 216 windows, 24 not in an earlier run, union 706
   drc_windows: build/signoff/top_drc_s23: 216 windows, 26 not in an earlier run, union 732
   drc_windows: build/signoff/top_drc_s25: 216 windows, 22 not in an earlier run, union 754
   drc_windows: union 754 of 1080 windows
   drc_windows: channel: 159 of 208 windows checked
   drc_windows: margin: 93 of 116 windows checked
   drc_windows: over a tile: 323 of 576 windows checked
   drc_windows: spine: 179 of 180 windows checked

754 of the top's 1,080 windows have now been checked: all but one of the
spine's, 159 of the 208 in the channels, 93 of the 116 at the margins and
323 of the 576 over the tiles. The other 326 windows of the top have not
been checked. The draw favours the windows with the most wires, so each
round added fewer: 46 to 64 windows a draw in the first, 29 to 37 in the
second and 22 to 26 in the third, against 104 for seed 5. The map, north at the top, with
``#`` for a checked window::

   ######################.#######
   #.#..####..#.#####.#......##.#
   .#.#.#..###.##....#....##..###
   ####...#....#........#######..
   #####....####...#####.###.##.#
   #...###.#.####....####.###..#.
   .###......#####...#####..##.#.
   ##############################
   ######.#######..###########..#
   .####.###.#.#.#.##.#..#..#..##
   #.#.#.###...##.#....#...#.####
   ##..#.###.#.#####..###########
   ##..#.####..######.####..##.##
   ..#.........######..###.#.#..#
   .#.###...#...#.#...##....###..
   ##############################
   ##############################
   #######################.######
   ##############################
   ##############################
   ##############################
   #.#..#..####.#.#.#..######.#.#
   ##..##.###..#.###.....#####..#
   ...#####..#..#...#.#..########
   .###..######.#..##.##.##.#..##
   .###..#.###.########.#..####..
   .#.#..##...####.###.#....#.#.#
   #######.##############.#####.#
   ##############################
   #...###.#######.#.######.#.#..
   ##.##..#########...####..#####
   #.#..#.#.#..#.#######.###....#
   .#.#.####..#.....###.....##.#.
   ..#.#####.#....##.......###..#
   ..##########.##.##....#.##.#..
   #######.#########.############

Top, draws on the rebuilt GDS
-----------------------------

The top's GDS was built again from the committed sources, with ``make
DESIGN=tc_tile gds`` and then ``make DESIGN=siegenite_tc gds`` (``THREADS=8``),
and came out byte for byte the same as the release's (sha256 starting
``be2b40a45a2fbc12``), as did both routed netlists. Fourteen more draws ran
on it, each ``signoff run signoff/siegenite_tc.toml --only drc --seed N -j 3
--out build/signoff/top_drc_sN`` at low priority, five side by side in the
first two rounds and four in the third, beside the CI run of run record "CI
from a clean clone after release 1.1". The seeds were chosen from screening
draws of seeds 28 to 86 on one thread, each stopped once its clips were
written, for the windows that each would add; no screening draw is counted.
Each draw below ran to its end and passed the deck (``PASS drc 3 of 3
items``), with its markers in the 15 rules that stock blocks also break,
which are not judged. Each draw's copies of the layout and its routing
were deleted once it ended, and its clips kept for the count. The deck took 5,061 to 5,542 s a draw, and the
markers numbered 197,220 to 202,093:

=====  =====  ============  ==========
seed   round  deck time     markers
=====  =====  ============  ==========
33     1      5,218 s       200,242
30     1      5,061 s       198,172
28     1      5,242 s       201,344
31     1      5,175 s       199,717
39     1      5,215 s       202,093
42     2      5,347 s       199,957
41     2      5,323 s       199,594
46     2      5,273 s       201,683
43     2      5,078 s       198,961
58     2      5,392 s       199,250
57     3      5,536 s       201,524
55     3      5,509 s       197,220
62     3      5,542 s       199,867
40     3      5,434 s       198,136
=====  =====  ============  ==========

The draws of the section before ("Top, draws after the release run") are
not kept, so their windows were read from that section's map, committed as
``runs/drc_windows_top_2.txt``. ``scripts/drc_windows.py --earlier-map
runs/drc_windows_top_2.txt --write-map runs/drc_windows_top_3.txt`` started
from that map and counted the fourteen draws' clips::

   drc_windows: runs/drc_windows_top_2.txt: 754 windows checked by earlier runs, union 754
   drc_windows: build/signoff/top_drc_s33: 216 windows, 25 not in an earlier run, union 779
   drc_windows: build/signoff/top_drc_s30: 216 windows, 19 not in an earlier run, union 798
   drc_windows: build/signoff/top_drc_s28: 216 windows, 17 not in an earlier run, union 815
   drc_windows: build/signoff/top_drc_s31: 216 windows, 17 not in an earlier run, union 832
   drc_windows: build/signoff/top_drc_s39: 216 windows, 21 not in an earlier run, union 853
   drc_windows: build/signoff/top_drc_s42: 216 windows, 17 not in an earlier run, union 870
   drc_windows: build/signoff/top_drc_s41: 216 windows, 17 not in an earlier run, union 887
   drc_windows: build/signoff/top_drc_s46: 216 windows, 14 not in an earlier run, union 901
   drc_windows: build/signoff/top_drc_s43: 216 windows, 11 not in an earlier run, union 912
   drc_windows: build/signoff/top_drc_s58: 216 windows, 18 not in an earlier run, union 930
   drc_windows: build/signoff/top_drc_s57: 216 windows, 13 not in an earlier run, union 943
   drc_windows: build/signoff/top_drc_s55: 216 windows, 12 not in an earlier run, union 955
   drc_windows: build/signoff/top_drc_s62: 216 windows, 11 not in an earlier run, union 966
   drc_windows: build/signoff/top_drc_s40: 216 windows, 9 not in an earlier run, union 975
   drc_windows: union 975 of 1080 windows
   drc_windows: channel: 193 of 208 windows checked
   drc_windows: margin: 108 of 116 windows checked
   drc_windows: over a tile: 494 of 576 windows checked
   drc_windows: spine: 180 of 180 windows checked

975 of the top's 1,080 windows have now been checked: all 180 of the
spine's, 193 of the 208 in the channels, 108 of the 116 at the margins and
494 of the 576 over the tiles. The other 105 windows of the top have not
been checked: 15 in the channels, 8 at the margins and 82 over the tiles,
whose layout below M7 is the tile's own, which the tile's draws cover in
full. The draws added 9 to 25 windows each, against 22 to 26 for the last
draws of the section before. The map, north at the top, with
``#`` for a checked window, is ``runs/drc_windows_top_3.txt``::

   ##############################
   ###.################.###.#####
   ##.#.#.############..####..###
   ####.###.####.#####.##########
   #####.#.####################.#
   #..####.######.#######.######.
   ######..########.############.
   ##############################
   ############################.#
   ####################..########
   #.#########.#############.####
   #####.#####.#####.############
   ##..##############.####..##.##
   .####.####.#######..#####.##.#
   ############.#####.###.#######
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ###..##.######.#############.#
   ##################.###########
   .#######.#######.#############
   .####.######.#####.#######.###
   #####.#.############.########.
   .#######.#############.#.#.#.#
   #######.######################
   ##############################
   ###.#############.######.###.#
   #################.############
   ###..#.####.##############.###
   ##.######..###.#######.####.##
   ###.#####.#..#.######.#.###.##
   ############.#####.#.#########
   #######.######################

Top, more draws on the rebuilt GDS
----------------------------------

Fifteen more draws ran on the same GDS (sha256 starting
``be2b40a45a2fbc12``), in three rounds of five, each ``signoff run signoff/siegenite_tc.toml --only
drc --seed N -j 3 --out build/signoff/top_drc_sN`` at low priority, five
side by side on the 15 cores, beside the timed runs of run record "Timed
run of the routed tile" in the first round and screening draws in the
second. The seeds of these two rounds came from the screening of the
section before, and the third round's from the screening below. Each draw ran to its end and passed the deck (``PASS drc 3 of 3
items``), with its markers in the 15 rules that stock blocks also break,
which are not judged; its copies of the layout and routing were deleted
once it ended, and its clips kept for the count:

=====  =====  ============  ==========
seed   round  deck time     markers
=====  =====  ============  ==========
72     1      5,202 s       194,841
67     1      5,268 s       197,038
38     1      5,284 s       198,508
53     1      5,185 s       195,137
69     1      5,316 s       199,535
77     2      5,480 s       200,978
47     2      5,371 s       196,083
48     2      5,605 s       198,476
49     2      5,392 s       199,724
56     2      5,563 s       199,284
=====  =====  ============  ==========

``scripts/drc_windows.py`` counted each round from the map of the one
before: ``--earlier-map runs/drc_windows_top_3.txt --write-map
runs/drc_windows_top_4.txt`` for the first, and ``--earlier-map
runs/drc_windows_top_4.txt --write-map runs/drc_windows_top_5.txt`` for
the second::

   drc_windows: runs/drc_windows_top_3.txt: 975 windows checked by earlier runs, union 975
   drc_windows: build/signoff/top_drc_s72: 216 windows, 10 not in an earlier run, union 985
   drc_windows: build/signoff/top_drc_s67: 216 windows, 9 not in an earlier run, union 994
   drc_windows: build/signoff/top_drc_s38: 216 windows, 8 not in an earlier run, union 1002
   drc_windows: build/signoff/top_drc_s53: 216 windows, 7 not in an earlier run, union 1009
   drc_windows: build/signoff/top_drc_s69: 216 windows, 7 not in an earlier run, union 1016
   drc_windows: union 1016 of 1080 windows
   drc_windows: channel: 197 of 208 windows checked
   drc_windows: margin: 113 of 116 windows checked
   drc_windows: over a tile: 526 of 576 windows checked
   drc_windows: spine: 180 of 180 windows checked

   drc_windows: runs/drc_windows_top_4.txt: 1016 windows checked by earlier runs, union 1016
   drc_windows: build/signoff/top_drc_s77: 216 windows, 5 not in an earlier run, union 1021
   drc_windows: build/signoff/top_drc_s47: 216 windows, 4 not in an earlier run, union 1025
   drc_windows: build/signoff/top_drc_s48: 216 windows, 4 not in an earlier run, union 1029
   drc_windows: build/signoff/top_drc_s49: 216 windows, 4 not in an earlier run, union 1033
   drc_windows: build/signoff/top_drc_s56: 216 windows, 3 not in an earlier run, union 1036
   drc_windows: union 1036 of 1080 windows
   drc_windows: channel: 199 of 208 windows checked
   drc_windows: margin: 114 of 116 windows checked
   drc_windows: over a tile: 543 of 576 windows checked
   drc_windows: spine: 180 of 180 windows checked

1,036 of the top's 1,080 windows have now been checked: all 180 of the
spine's, 199 of the 208 in the channels, 114 of the 116 at the margins and
543 of the 576 over the tiles. The other 44 windows of the top have not
been checked: 9 in the channels, 2 at the margins and 33 over the tiles,
whose layout below M7 is the tile's own, which the tile's draws cover in
full. The draws added 3 to 10 windows each. For the next round, screening
draws of seeds 78 to 93 on one thread, each stopped once its 216 clips
were written and none counted, would each add 0 to 4 windows to these
1,036. The map, north at the top, with ``#`` for a checked window, is
``runs/drc_windows_top_5.txt``::

   ##############################
   ###.##########################
   ##.#.##############..#########
   ####.########.#####.##########
   #######.######################
   #.############.###############
   ################.############.
   ##############################
   ############################.#
   ##############################
   #.############################
   #################.############
   ##.###############.########.##
   ##################..##########
   ############.#################
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ####.##.######.###############
   ##############################
   ########.#######.#############
   ############.#############.###
   #############################.
   ##########################.#.#
   #######.######################
   ##############################
   ##############################
   ##############################
   ####.#########################
   ##.###########.#######.#######
   #########.#..#.########.###.##
   ##################.###########
   ##############################

A third round of five ran from the screening's best seeds, chosen in turn
for the windows that each would add to those of the seeds before it: 88,
92, 90 and 93 side by side with the CI run of run record "CI from a clean
clone with the timed runs", and 83 once that had ended. Each ran to its end
and passed the deck:

=====  =====  ============  ==========
seed   round  deck time     markers
=====  =====  ============  ==========
88     3      4,902 s       197,749
92     3      4,884 s       195,026
90     3      4,898 s       197,740
93     3      4,920 s       201,579
83     3      4,190 s       203,485
=====  =====  ============  ==========

``scripts/drc_windows.py --earlier-map runs/drc_windows_top_5.txt
--write-map runs/drc_windows_top_6.txt`` counted them::

   drc_windows: runs/drc_windows_top_5.txt: 1036 windows checked by earlier runs, union 1036
   drc_windows: build/signoff/top_drc_s88: 216 windows, 4 not in an earlier run, union 1040
   drc_windows: build/signoff/top_drc_s92: 216 windows, 4 not in an earlier run, union 1044
   drc_windows: build/signoff/top_drc_s90: 216 windows, 3 not in an earlier run, union 1047
   drc_windows: build/signoff/top_drc_s93: 216 windows, 3 not in an earlier run, union 1050
   drc_windows: build/signoff/top_drc_s83: 216 windows, 2 not in an earlier run, union 1052
   drc_windows: union 1052 of 1080 windows
   drc_windows: channel: 203 of 208 windows checked
   drc_windows: margin: 114 of 116 windows checked
   drc_windows: over a tile: 555 of 576 windows checked
   drc_windows: spine: 180 of 180 windows checked

1,052 of the top's 1,080 windows have now been checked: all 180 of the
spine's, 203 of the 208 in the channels, 114 of the 116 at the margins and
555 of the 576 over the tiles. Each draw added the windows that its
screening draw had shown. The other 28 windows of the top have not been
checked: 5 in the channels, 2 at the margins and 21 over the tiles, whose
layout below M7 is the tile's own, which the tile's draws cover in full.
Sign-off favours the windows with the most wires, which is the likely
reason that these were not drawn; their wires were not counted. The map, north at the top, with ``#`` for a
checked window, is ``runs/drc_windows_top_6.txt``::

   ##############################
   ###.##########################
   ##.################..#########
   ####.##############.##########
   #######.######################
   #.############.###############
   ################.############.
   ##############################
   ##############################
   ##############################
   #.############################
   #################.############
   ##################.###########
   ##################..##########
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ####.#########.###############
   ##############################
   ########.#######.#############
   ##############################
   #############################.
   ##########################.###
   ##############################
   ##############################
   ##############################
   ##############################
   ##############################
   ######################.#######
   ###########.##.########.###.##
   ##################.###########
   ##############################
