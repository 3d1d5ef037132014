rebuild-1: both levels from a clean build folder, with the top's new AXI4-Lite slave
===================================================================================

The build folder was empty, so ``make carrier-abstract`` and then
``make -k -j2 signoff THREADS=4`` took both levels from the committed files,
at the flow's pinned eight routing threads, on the RTL of commit cd677c6
(the partition's RTL as frozen, the top's slave changed) and the flow of
commit 26df6c9. The run was stopped in the top's detailed route, so it
made no top layout and no top sign-off.

Partition
---------

The partition repeated run carrier-eco-11 exactly. Its detailed route
gave the same violation counts, iteration by iteration, as run
carrier-route-6 (21447, 5863, 5163, 1549, 913 ... 5, stopped at its
iteration limit with 5), which the ECO's rewiring clears, and sign-off
gave the same figures::

    carrier-route: done in 11428 s
    carrier-eco: done in 1304 s
    carrier-abstract: done in 195 s
    figures: synth_cells=28788 die_area_um2=20300 cell_area_um2=5247.4 power_mw=56.031 period_ns=1
             setup_slack_ns=0.004163 hold_slack_ns=0.006625
    SIGNOFF PASS dlfb_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The route took 3 h 10 min here, while a clean-clone CI run and the bench
shared the machine for part of it. The picture is that of run
carrier-eco-11, since the layout is the same.

Top
---

The top was synthesized, floorplanned, placed, given its tree and globally
routed with the new slave. Its detailed route was running when the run was
stopped::

    top-place: done in 489 s
    top-cts: done in 255 s
    post_cts: after repair: slow setup WNS -89.3 TNS -1385.2, hold WNS 0.0 (worst 12.6) ps
    post_grt: partitions balanced: slow setup WNS -14.3 TNS -106.3, hold WNS -21.0 ps
    post_grt: after design repair: slow setup WNS -21.2 TNS -114.3, hold WNS -40.4 ps
    post_grt: after repair: slow setup WNS -10.1 TNS -51.2, hold WNS 0.0 (worst 10.3) ps
    post_grt: after repair: fast hold WNS 0.0 (worst 2.3) ps
    grt_crossing_hold: func, after repair: hold WNS 0.0 (worst 0.7) ps
    top-grt: done in 2698 s

These are the flow's own readings on estimated wires, in the range of run
top-route-6 (-80.1 ps after the tree, -22.0 ps at global route). The shift and capture ECO steps
with ``test_mode`` free, the leaf distance limit and the split by loads of
the top's ECO have not yet run.

Failed or not run
-----------------

- Under ``make -j2`` the checks that read final layouts ran too early:
  ``slvt-share-top`` found no ``eco/6_final.odb`` (ORD-0007), and
  ``flat-timing`` and ``slack-correlation`` found no sign-off report. The
  Makefile was fixed at commit a26795e, so that these checks follow the
  sign-off of both levels. A serial ``make -k signoff`` was not affected.
- ``rc-correlation`` failed on the partition as its pending row gives
  (global route over the 5% limit).
- The top's detailed route did not finish. Its finishing, ECO and
  sign-off, the hand-off and the top's project checks did not run.
