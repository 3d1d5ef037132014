rebuild-2: the partition again from an empty build folder, and trials of the top ECO's two repairs
=================================================================================================

The build folder was empty, so ``make carrier-abstract`` and then ``make
-k -j2 signoff-carrier top-final THREADS=4`` took the partition, and then
the top, from the committed files (flow of commit 68d0c8b, RTL of commit
be97428), at the flow's pinned eight routing threads. The commits made
during the run change only the top's ECO, which did not run. The top's stages
were still running when the session's time ran out, so this run made no
top layout; the handed-off top stays that of run top-eco-4.

Partition
---------

The partition's detailed route repeated run carrier-route-6 iteration by
iteration (21447, 5863, 5163, 1549, 913, 622, 509, 427, 381, 254, 169,
148, 62, 37, 23, 23, 15, 15, 6, 6, 6, 5, 5, 5, 5, stopped at its
iteration limit with 5), and its ECO repeated that of carrier-eco-11
(the same stop on the SE pin of ``pkt_data_q[257]`` and the same 53
router markers)::

    carrier-synth: done in 81 s
    carrier-floorplan: done in 100 s
    carrier-place: done in 478 s
    carrier-cts: done in 433 s
    carrier-grt: done in 1093 s
    carrier-route: done in 12804 s
    carrier-final: done in 171 s
    carrier-eco: done in 1572 s
    carrier-abstract: done in 208 s

``signoff run signoff/dlfb_carrier.toml -j 4`` on that layout
(``make signoff-carrier``) gave the figures of carrier-eco-11 again::

    figures: synth_cells=28788 die_area_um2=20300 cell_area_um2=5247.4 power_mw=56.031 period_ns=1
             setup_slack_ns=0.004163 hold_slack_ns=0.006625 timed_endpoints=43561
    SIGNOFF PASS dlfb_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The picture is that of run carrier-eco-11, since the layout is the same.

The top
-------

::

    top-synth: done in 32 s
    top-floorplan: done in 86 s
    top-place: done in 672 s
    post_cts: after repair: slow setup WNS -90.8 TNS -1479.6 (worst -90.8), hold WNS 0.0 TNS 0.0 (worst 13.1) ps
    post_cts: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -3.4 TNS -19.7 (worst -3.4) ps
    top-cts: done in 322 s

The tree stage read what it read in run top-route-7, to the tenth of a
picosecond. Global route was running when the session's time ran out,
and the run ends with the session; the flow resumes from the tree's
database where the build folder is kept.

Trials of the ECO's new repairs
-------------------------------

Both repairs of the top's ECO for the two open items of run top-eco-4
were tried here on the layouts that this run made, by probe scripts that
load a layout, run the ECO's own procedures from ``flow/top/eco_repair.tcl``
or the rewiring script ``flow/top/eco_wiring.tcl`` itself, and write
nothing back into the flow's results. Neither has run on a routed top.

- Slew (design review R54). On the placed top, every one of the 56 scan
  links between partitions (177 to 306 um, single loads, 372 to 874 ps
  at the partition input in placement's estimate) was given the chain:
  a buffer beside the partition's scan_out pin and more at most 80 um
  apart. With the buffers on the straight line to the load, the links
  from a north-row partition's north edge to the mid channel put two
  buffers 4 um apart at that edge, since each point over the partition
  was moved to its nearest edge, and 190 um of wire followed them
  (401.8 ps at the last buffer's input). With the chain on a path around
  the partition (commit of this run), every buffer's input read at most
  103.2 ps and every partition input at most 58.1 ps, after
  legalization. On a register-driven net of the placed partition the
  chain read 29 to 51 ps.
- Router markers (design review R55). On the finished partition of this
  run, with its route's 5 markers, a rewiring round (``ECO_WIRING_ROUND``
  1) cleared their 3 nets, took out two supply stacks as the ECO does,
  and stopped in its second iteration on the SE pin of
  ``pkt_data_q[257]`` (DRT-1231) with no new cell in the layout; the next
  round cleared that cell's nets too and ended with no marker (121, 4,
  8, 7, 0 over five iterations, 14 minutes at four threads); a third
  round found no marker and stopped at once.

Left for the next run
---------------------

The top's stages from where this run stopped, its ECO with both repairs,
the full sign-off of the ECO's layout (DRC, bench, coverage, mutants and
RTL included), the hand-off views, and the project checks on that layout.
