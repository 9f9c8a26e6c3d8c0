CI from a clean clone with the timed runs
=========================================

``HOME=$(mktemp -d) .ci/run`` ran in a fresh clone of commit 3287468
("Record the timed scan shift of the routed tile: all 32,532 values right
at SS and FF"), with an empty build folder and an empty home folder. It
installed its packages and ran ``make ci``, the README's test command,
beside four DRC draws of the top, each on three threads at low priority
(run record "DRC windows of release 1.1").

It passed, in 12 min 38 s from start to end, 754 s of them in ``make
ci``::

   ci: took 754 s
   20 passed, 0 failed

Since the run of run record "CI from a clean clone after release 1.1", the
tile bench's clock half period is a parameter (1 in these runs, whose
results stay the same), and ``make checks`` prints that the timed runs of
the tile run only with ``CHECK_STAGE=final``; CI checks the placed netlists,
so it runs neither timed run. The longest steps:

==========================  ======  ================================
step                        time    note
==========================  ======  ================================
``signoff-top-function``    754 s   in the background, from start
``signoff-tile-function``   482 s   in the background, from start
``top-early``               178 s
``own-checks``              136 s   ``make checks`` on the placed netlists
``top-place``               98 s
``tile-early``              86 s
==========================  ======  ================================

Each CI run here shares the machine with other runs, so its time is not a
measure of the project alone.
