top-route-7: the top with the new AXI4-Lite slave from synthesis to GDS, and an ECO whose rewiring failed
========================================================================================================

``make -k -j2 signoff THREADS=4`` on the build folder of run rebuild-1,
with the flow of commit 2b1e00a and the RTL of commit be97428 (the
slave's read priority for back-to-back writes and for a read that a core
reset drops). The partition's stages were current and were not run again.
The top's stages ran from synthesis to finishing; the top's ECO then ran
to its end and made a layout that its own final report rejected, here
called run top-eco-3. The stamps record ``2b1e00a-dirty``: the tree had
the slave and bench edits of commit be97428 still uncommitted when the
run started.

.. image:: images/top-route-7.png

The picture is the routed top before the ECO (``make top-image``).

Stages
------

::

    top-synth: done in 38 s
    top-floorplan: done in 107 s
    top-place: done in 656 s
    post_cts: after repair: slow setup WNS -90.8 TNS -1479.6 (worst -90.8), hold WNS 0.0 TNS 0.0 (worst 13.1) ps
    post_cts: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -3.4 TNS -19.7 (worst -3.4) ps
    top-cts: done in 319 s
    post_grt: after repair: slow setup WNS -19.6 TNS -76.1 (worst -19.6), hold WNS 0.0 TNS 0.0 (worst 10.5) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -24.7 TNS -50.4 (worst -24.7) ps
    post_grt: slow clk tree, 4197 pins, worst slew 79.4 ps at strip_clk3_2_1/A, 3 over 60 ps
    grt_crossing_hold: func, after repair: hold WNS 0.0 TNS 0.0 (worst 0.1) ps
    top-grt: done in 3937 s
    top-route: done in 5460 s
    top-final: done in 303 s

These are the flow's own readings on estimated wires, in the range of
runs top-route-6 and rebuild-1. Global route took 66 min, against 45 in
rebuild-1, while the partition's sign-off shared the machine.

Detailed route, at the flow's pinned eight threads, left 115 violations
after its last iteration (21183, 6334, 4683, 888, 438, 304, 168, 122,
115): 51 shorts, 36 end-of-line keep-outs, 13 metal spacing, 6 end-of-line
spacing, 5 cut spacing and 4 cut shorts, all at x 0 to 10 um, y 160 to
170 um, where the port buffers of the west edge stand in the short rows
between the core's edge and the macros. The ECO's rewiring clears these.

The finished layout before the ECO reads -164.73 ps of setup at SS in the
flow's final report (TNS -1915.9 ps). Its worst path runs from the core
reset register ``u_rst_pipe/unit_rst_n``, clocked 1006 ps into the tree,
through five levels of buffers on the reset net (135, 28, 68, 13 and 96
loads, 560 ps, up to 423 ps of slew on a 141 ps wire) into the clock
divider ``u_clkdiv/divided``, which the tree clocks at 579 ps.

Top ECO (run top-eco-3)
-----------------------

::

    eco_repair repair: before: slow setup WNS -164.7 TNS -1900.2 (worst -164.7), hold WNS 0.0 ps
    eco_repair: 2907 port registers on clk, mean arrival 973.3 ps at SS
    eco_repair: 0 port registers moved to another clock leaf
    eco_repair repair: after repair: slow setup WNS -115.6 TNS -731.5 (worst -115.6), hold WNS 0.0 ps
    eco_repair repair: after repair: fast setup WNS 0.0, hold WNS -1.3 TNS -1.3 (worst -1.3) ps
    eco_repair: 448 cells added, 688 new or changed, 1360 nets to route again
    eco_wiring: route stopped at u_passthru/u_stage2/out_data\[65\]$_DFF_P_ without pin access, its 5 nets cleared
    eco_wiring: route stopped at u_passthru/u_stage2/out_data\[478\]$_DFF_P_ without pin access, its 5 nets cleared
    eco_wiring: 18575 router markers left, 174 of them at a supply stack now taken out
    [ERROR PSM-0069] Check connectivity failed on VDD.

- 524 of the 2907 port registers were clocked more than 45 ps after the
  mean, up to 1066 ps: the whole branch of the strip's broadcast
  registers behind ``u_pkt_in/u_broadcast_gate``, about eleven LVT
  buffers deep. The leaf distance limit of 10 um found no leaf near the
  mean for any of them, so none moved, and sign-off's port skew check
  would have failed.
- The rewiring's route stopped twice on a pin without an access point
  (DRT-1231). Each time the script cleared the cell's nets and started
  the route again in the same session, and each start began with the
  stopped route's partial wiring in the layout: the first iteration of the
  second start read 9,755 violations at 10% where the first start read
  1,101, the third start's first iteration ended with 32,551, and ten
  more iterations left 18,575 that none cleared.
- The script then took out the supply via stacks that the last markers
  met, among them the only VDD stack of the short rows at x 1.1 to
  4.5 um, y 159 and 166 um. Their cells lost VDD, and the final report
  stopped (PSM-0069). No sign-off ran on this layout.

What changed for the next ECO (commits after 2b1e00a)
------------------------------------------------------

- The top has its own rewiring script: a route that stops on a pin
  without access notes the cell and ends the session, and the recipe
  starts a new session from the placed ECO database, which clears the
  noted cells' nets before it routes. A supply via stack that is the only
  one on its rail is kept.
- The repair step swaps the clock buffers between a late port register
  and its clock gate to SLVT, which keeps every footprint and wire.
- The repair step takes the worst setup paths that leave a net of more
  than 24 loads through two or more buffers around that buffer tree: the
  path's next pin moves onto the net, behind a buffer beside the net's
  driver and a repeater halfway where it is far.

The partition's rewiring script keeps its in-session restart. Its signed
layout (carrier-eco-11) was made with it and stopped on no pin there, so
it was not changed; the same fault would hit it on a stop.
