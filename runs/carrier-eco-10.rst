carrier-eco-10: the ECO of carrier-eco-7 with a sound trim, judged by sign-off
============================================================================

``make carrier-eco ROUTE_THREADS=8`` at the scripts of commit df8a3cf on
carrier-route-6 (3,571 s), then ``signoff run signoff/dlfb_carrier.toml -j 6
--record``. The repair and reroute are those of run carrier-eco-7: the
kit's repair for the swaps, resizing within the 10 ps margin, and the
reroute of every net that the repair cleared. The trim after the reroute
now extracts in a session of its own and swaps in the database.

.. image:: images/carrier-eco-10.png

Repair, reroute and trim
------------------------

::

    worst slack max -11.54        (before the ECO)
    worst slack max 9.91, worst slack min 6.62     (before the reroute)
    eco: 5 cells new or changed, 9 nets to route again
    router violations by iteration: 4060 1275 1032 319 144 95 59 59 44 44 6
    eco_wiring: 6 router markers left, 2 of them at a supply stack now taken out
    eco_wiring: 114 port nets routed again
    worst slack max -9.54, worst slack min 6.79     (trim, on its own extraction)
    eco_trim: 0 cells swapped

The repair and the route repeated those of carrier-eco-7 exactly. The
trim read -9.54 ps on ``enc_in_tvalid`` into ``in_entry_data[1][35]`` and
found no cell left to swap: every cell on that path is SLVT already. The
path's buffer ``place3431`` (BUFx10) drives 39 loads, and after the
reroute its net reaches the last of them at 217 ps of slew with 71 ps of
wire delay, against the +9.9 ps that the ECO read before the reroute.

Sign-off
--------

::

    PASS  lvs, drc, grid, ir, clocks, electrical, power, bench, coverage, mutants, gatesim, equiv and the rest
    FAIL  slack        fail setup/func/SS: -0.007132 ns (at least 0), enc_in_tvalid to in_entry_data[1][35]$_DFFE_PP_/D; 1 of 14374 endpoints miss
    FAIL  routing      fail rules/Lef58CutSpacingTable/V3: 1 ... _0794_ and net6103 at 44.847 154.452 um
    output_setup/func/SS pass 0.004805 ns, cfg_rdata[26]; hold/func/FF pass 0.006785 ns
    drop/VDD pass 0.26314 %, drop/VSS pass 0.18314 %; slew/func/TT pass 37.179 ps; port_skew/func/SS/clk pass 18.5 ps
    figures: power_mw=56.031 setup_slack_ns=-0.007132 hold_slack_ns=0.006785
    SIGNOFF FAIL dlfb_carrier (not signed off): 26 passed; failed: routing, slack

Two items are left: one register input 7.1 ps short at SS, and one V3
cut-spacing marker between two signal nets beside the supply stack taken
out at 44.8, 154.2 um. The output ``cfg_rdata[26]``, which failed in
carrier-eco-6, now passes (+4.8 ps), and hold passes in every mode.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-eco-6
     - carrier-eco-10
   * - setup WNS at SS (ps)
     - -4.9 (output ``cfg_rdata[26]``)
     - -7.1 (``in_entry_data[1][35]``), outputs +4.8
   * - hold WNS at FF (ps)
     - +3.7
     - +6.8
   * - routing
     - pass
     - 1 V3 cut-spacing marker
   * - LVS, DRC, IR, clocks
     - pass
     - pass

Next
----

The reroute routes again every net that the kit's repair cleared and
moves timing by up to 19 ps. The loaded layout's router markers that
stop a reroute of only the changed nets come from the clock roots'
non-default rule (run carrier-eco-9); with that rule taken off before the
reroute, the ECO can keep every other wire, and the +9.9 ps that it reads
before routing would stand. The weak net of ``place3431`` also needs a
stronger driver or a split before the ECO.

The SLVT share of the ECO's layout is 19.6% of cells (``make
slvt-share-carrier SLVT_CARRIER_STAGE=eco``: SLVT PASS).
