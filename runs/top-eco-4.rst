top-eco-4: the top's ECO with SLVT clock branches, a reset-tree bypass and fresh-session rewiring
==============================================================================================

``make top-eco THREADS=4`` on the routed top of run top-route-7 with the
flow of commit a544fa5 (RTL of commit be97428), then ``signoff run
signoff/dlfb_top.toml -j 8``. Rewiring at the flow's pinned eight
threads. The stage took 9,837 s, 75 min of it in the third rewiring
session.

.. image:: images/top-eco-4.png

What the stage did
------------------

::

    eco_repair repair: before: slow setup WNS -164.7 TNS -1900.2 (worst -164.7), hold WNS 0.0 ps
    eco_repair repair: before: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -13.6 TNS -303.2 (worst -13.6) ps
    eco_repair: after the partition clock stages: slow setup WNS -164.7 TNS -1552.1 (worst -164.7), hold WNS 0.0 ps
    eco_repair: 193 clock buffers swapped to SLVT; port registers late by over 45 ps: 524 (mean 973.3 ps) before, 4 (mean 963.3 ps) after
    eco_repair: after the clock branch swaps: slow setup WNS -164.7 TNS -794.0 (worst -164.7), hold WNS 0.0 ps
    eco_repair: 0 port registers moved to another clock leaf
    eco_repair: u_clkdiv/_3_/B moved from net49096 onto unit_rst_n (105.5 um from its driver), u_clkdiv/divided$_SDFF_PN0_/D -164.7 to 302.7 ps at SS
    eco_repair: after the bypasses: slow setup WNS -60.3 TNS -629.3 (worst -60.3), hold WNS 0.0 ps
    eco_repair: pass 4, 0 partition input nets over 300 ps, worst 0.0 ps
    [INFO RSZ-0032] Inserted 77 hold buffers.
    eco_repair repair: after repair: slow setup WNS -58.4 TNS -451.8 (worst -58.4), hold WNS 0.0 ps
    eco_repair repair: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -1.3 TNS -1.3 (worst -1.3) ps
    eco_repair: 148 cells added, 388 new or changed, 757 nets to route again
    (crossing, FF alone) [INFO RSZ-0032] Inserted 23 hold buffers.
    eco_repair: 15 delay buffers in the shift mode
    eco_repair: 0 delay buffers in the capture mode
    eco_wiring: route stopped at u_passthru/u_stage2/out_data\[65\]$_DFF_P_ without pin access; noted for the next session
    eco_wiring: route stopped at u_passthru/u_stage2/out_data\[478\]$_DFF_P_ without pin access; noted for the next session
    eco_wiring: 1 router markers left, 0 of them at a supply stack now taken out
    eco: setup at slow -64.23 ps before and 0.00 ps after, TNS -507.8 and 0.0 ps
    eco: hold at fast -3.25 ps before and -0.74 ps after, TNS -26.3 and -1.4 ps
    eco: 128 setup swaps, 19 hold swaps, 0 hold swaps undone
    eco: SLVT cells 7628 before and 8971 after, of 173708
    [INFO PSM-0040] All shapes on net VDD are connected.

- The SLVT swaps of the strip's broadcast branch brought 520 of the 524
  late port registers within 45 ps of the mean; the last four
  (``u_pkt_in/in_data[100]``, ``[260]``, ``[266]``, ``[354]``) are
  45 to 47 ps after it in the ECO's reading, and no leaf near the mean
  lay within 10 um of them.
- The bypass took the divider's reset input off the five-level reset
  tree: -164.7 ps to +302.7 ps on that endpoint in the ECO's estimate.
  The worst path after it was -60.3 ps, links from the strip into the
  partitions' packet inputs, which the threshold swaps closed.
- The rewiring stopped twice on a pin without access, as in run
  top-eco-3, each time in a session of its own. The third session,
  started with both cells' nets cleared, routed in eleven iterations
  (13358, 1132, 406, 115, 101, 82, 3, 3, 1, 1, 1). One marker is left:
  M2 spacing between ``net1351`` and the obstruction of ``u_carrier1`` at
  5.6, 160.7 um, by the west edge.
- The guard kept two VSS stacks that are the only ones on the short rows'
  rails, and the final report found both supplies connected.

Sign-off
--------

``signoff run signoff/dlfb_top.toml -j 8 --out build/signoff/dlfb_top``
on the layout of ``make top-eco`` before its last step (commit a544fa5):
SIGNOFF FAIL, 25 checks pass, among them DRC (415 of 2,072 windows),
LVS, IR, equivalence, crossings and gate-level simulation::

    setup/func/SS  pass 0.010976 ns (at least 0), pkt_tvalid to u_pkt_in/u_in_gate/u_icg/ENA
    setup/func/TT  pass 0.1266 ns, enc_in2_tvalid to u_carrier2/enc_in_tvalid
    setup/func/FF  pass 0.17841 ns, enc_in2_tvalid to u_carrier2/enc_in_tvalid
    hold/func/FF   fail -8.3e-05 ns (at least 0), rx_in_data[288] to u_passthru/u_stage1/out_data[288]$_DFF_P_/D; 2 of 14403 endpoints
    hold/shift/FF, hold/capture/FF: the same 2 endpoints
    port_skew/func/SS/clk pass 0.048696 ns (at most 0.05), u_pkt_in/in_data[354]$_DFF_P_/CLK at 1.013, mean 0.9638
    slew/func/TT (clocks) pass 23.781 ps (at most 60)
    slew/func/SS   fail 2 pins over; worst eco_slew52366/A 0.3518 ns (at most 0.32), eco_slew52386/A 0.3458 ns
    rules/Metal_Spacing/M2 (routing) fail 1: inst:u_carrier1 and net1351 at 5.609 160.695 um
    excepted_endpoints (record) fail 25, recorded as 24
    figures: synth_cells=16561 cell_area_um2=6146.3 wire_length_um=1.4285e+06 power_mw=459.6 setup_slack_ns=0 hold_slack_ns=-8.3e-05

The pending rows of run top-eco-2 for clock slew at TT and for slew at FF
failed as unneeded: nothing fails under them. The run took 3,437 s, most
of it in DRC.

- Setup is met at every corner in every mode; shift and capture read 0 ps
  on the lock-up latch ``scan_lockup_1``, which passes time by its
  transparent phase.
- The two hold misses are input links (``rx_in_data[288]``) and an
  AXI4-Lite link, 0.083 and 0.005 ps short at FF. The ECO's threshold
  swaps read hold with both corners loaded, where the divided clocks take
  the other corner's latency, and stopped on a worse reading of -0.74 ps.
- The two slew pins are the repeaters that the repair step put halfway
  along the 186 um scan links from ``u_carrier2`` and ``u_carrier6`` to
  the next partition: the partition's own scan-out driver drives 93 um of
  wire.
- The routing marker is the one that the rewiring's last iteration left.
- The record counts one more endpoint under the exceptions than run
  top-eco-2, whose RTL predates the slave's read-priority flag.

Last ECO step (make top-eco, commit 234f798)
--------------------------------------------

::

    eco_fix: slew round 1, 2 pins over the limit at SS
    eco_fix: 0 drivers swapped to SLVT, 2 pins over the slew limit at SS
    eco_fix: hold round 1, 2 endpoints miss at FF
    eco_fix: u_axil/_485_ from AO21x1_ASAP7_75t_SL to AO21x1_ASAP7_75t_L
    eco_fix: input1472 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    eco_fix: hold round 2, 0 endpoints miss at FF
    eco_fix: setup 10.98 ps and 2 pins over the slew limit at SS

Read with the fast corner alone, the session found sign-off's -0.08 ps,
and two swaps one flavor slower met hold there (+0.02 ps); setup at SS
alone stayed at +10.98 ps. The slew step swapped nothing: the driver of
both pins is the partition's output pin, which has no flavor.

Sign-off after the last step
----------------------------

``signoff run signoff/dlfb_top.toml -j 12 --only`` every check but drc,
mutants, coverage, bench and rtl, ``--record``, on the layout of
``make top-eco`` at commit 234f798: SIGNOFF FAIL, 21 checks pass::

    PASS  slack        45 of 45 items passed
    PASS  clocks       27 of 27 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   16 of 19 items passed (slew/*/SS, pending)
    OPEN  routing      5 of 6 items passed (rules/Metal_Spacing/M2, pending)
    ERROR goals        3 of 4 items passed
            error bench_lane_symbols_per_kcycle: this run measured no figure bench_lane_symbols_per_kcycle
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=16561 cell_area_um2=6146.3 wire_length_um=1.4285e+06 power_mw=459.6 setup_slack_ns=0
             hold_slack_ns=2.1e-05 timed_endpoints=47318 exceptions=12 excepted_endpoints=25

- Hold is met in every mode and corner, by +0.021 ps at its worst.
- The goals error comes from leaving the bench out of this run: the goal
  on the symbol rate has no figure to read. The full run above measured
  1000 symbols per lane per 1,000 cycles.
- DRC was not run again on this layout. The last step changed the
  flavor of two cells, which changes their implant layers and no wire;
  the full run before it passed DRC on 415 of 2,072 windows.
- ``runs/signoff.csv`` holds this run's figures (written by ``signoff
  --record``), among them the one more excepted endpoint that the
  slave's new flag brings.
- ``make handoff`` on this layout: HANDOFF PASS. ``make scan-sim-top``
  (every chain flushed, SCAN PASS) and ``make slvt-share-top`` (11.3%)
  ran on the layout before the last step.
- Not run on this layout: ``make flat-timing``, ``rc-correlation-top``
  and ``slack-correlation``; their pending rows keep the figures of
  earlier runs.

Left for the next ECO
---------------------

- The two scan-link repeaters need to stand beside the driving
  partition's scan_out pin, and ``net1351`` needs routing again; both need
  a rewiring session of the kind the ECO uses (75 min for its third
  session here).
