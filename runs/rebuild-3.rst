rebuild-3: the partition again from an empty build folder, stopped in its detailed route
========================================================================================

The build folder held no layout, so the top's stages, its ECO with both
repairs (flow of commit 341170b in its behavior; commit bf8e34d changed only
comments in the ECO's scripts) and a new top layout needed the partition
first. ``make carrier-abstract THREADS=4`` took the partition from the
committed files (RTL of commit be97428), at the flow's pinned eight routing
threads, to be followed by ``make -k -j2 signoff-carrier top-final
THREADS=4``. The partition's detailed route was stopped by hand at 03:13,
in its eleventh iteration, once its pace showed that it could not finish
within the session: no partition layout, no top layout, no sign-off. The
handed-off top stays that of run top-eco-4.

Stages
------

::

    carrier-synth: done in 128 s        (81 s in run rebuild-2)
    carrier-floorplan: done in 158 s    (100 s)
    carrier-place: done in 806 s        (478 s)
    carrier-cts: done in 616 s          (433 s)
    carrier-grt: done in 1548 s         (1093 s)
    carrier-route: stopped after 10 of its 25 iterations, 3.3 hours in (12804 s for all 25)

Global route left no overflow (5_1_grt.log). Each stage up to global
route took 1.4 to 1.7 times as long as in run rebuild-2, on this machine of
15 cores at 2.0 GHz. The detailed route, started at 23:56, repeated run
rebuild-2's violation counts iteration by iteration as far as it went
(21447, 5863, 5163, 1549, 913, 622, 509, 427, 381, 254). Its log gives
each of these ten iterations 13.5 to 27.1 minutes (15.2, 19.1, 13.5, 27.1,
23.3, 17.9, 14.6, 18.4, 20.2, 20.2), with a CPU time from 7.3 times the
elapsed time in the first iteration down to 1.2 times in the tenth: the
late iterations, with a few hundred violations left, run on about one
thread for 20 minutes each. The ten took 3.0 hours here, where all 25
took 3.6 hours in run rebuild-2.

What this means for the next run
--------------------------------

The router starts again from the global route's database; it cannot take
up a stopped route, and a route at another thread count would make another
partition layout than the signed one. If each of the 15 iterations left
took the 20 minutes of the last two (an estimate from this run's log, not
a measurement), the route alone would take about 8 hours on this machine,
longer than a working session, and the partition's final stage, ECO and
abstract, then the top's stages (3.0 hours to the finished layout and
2.7 hours through the ECO in runs top-route-7 and top-eco-4, on the
machine of those runs), come after it. On a machine of the pace of run
rebuild-2 the partition fits in one session and the top needs the build
folder kept for the next, each run starting from the last stage that
finished; this run's build folder holds the partition up to its global
route (``build/carrier/stamps/grt.done``).

Left for the next run
---------------------

The partition's detailed route, final stage, ECO and abstract (with its
sign-off, which must again match carrier-eco-11); then the top from
synthesis through its ECO with both repairs, the full sign-off of the ECO's
layout after its last step (DRC, bench, coverage, mutants and RTL
included), the two pending rows taken out once their checks pass, the
hand-off views and the project checks on that layout.
