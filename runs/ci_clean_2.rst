CI from a clean clone after release 1.1
=======================================

``HOME=$(mktemp -d) .ci/run`` ran in a fresh clone of commit 1393d03 ("Let
the DRC window count start from an earlier record's map, and refuse
malformed maps"), with an empty build folder and an empty home folder. It
installed its packages and ran ``make ci``, the README's test command. The
same command ran beside four DRC draws of the top, each on three threads at
low priority (run record "DRC windows of release 1.1", section "Top, draws
on the rebuilt GDS").

It passed, 14 minutes from start to end (846 s, of which 839 s in ``make
ci``)::

   ci: took 839 s
   20 passed, 0 failed

Since the release run's CI (run record "Release 1.1", section "CI"), the
project's own checks run the netlist run over all twelve runs of the bench
list, and the DRC window count's check of malformed maps. The longest steps:

==========================  ======  ================================
step                        time    note
==========================  ======  ================================
``signoff-top-function``    839 s   in the background, from start
``signoff-tile-function``   573 s   in the background, from start
``top-early``               195 s
``own-checks``              117 s   ``make checks`` on the placed netlists
``top-place``               99 s
``tile-early``              97 s
==========================  ======  ================================

The release run's CI took 1,321 s, beside the release's whole sign-off run
and DRC draws, so the two times do not compare like for like.
