carrier-eco-6: threshold-swap ECO on carrier-route-6, judged by sign-off
=======================================================================

The timing ECO of run carrier-eco-5 with the supply via stacks taken out
where a router marker meets them, at eight threads, then
``signoff run signoff/dlfb_carrier.toml -j 10 --record``. The repair's
database was the one of ``make carrier-eco`` at commit aa212c9 (the same
scripts), and the rewiring and finishing steps ran as the stage's own
commands, because the stage had been stopped once its repair was saved.

.. image:: images/carrier-eco-6.png

Repair and reroute
------------------

The repair was that of run carrier-eco-4: 212 port registers and 174 other
cells swapped to a faster threshold and 2 cells sized up, setup +4.58 ps
and hold +3.19 ps in the flow's reading, no cell added. Before routing,
the two supply stacks that the route's markers of carrier-route-6 met were
taken out, the VDD stack under the short at 93.32, 15.38 um among them.
The router's violations by iteration::

    4032 1183 1013 233 98 66 37 37 3 1 1

    eco_wiring: VDD via stack of 4 shapes taken out at 87.948 14.867 um (Metal Spacing on M3)
    eco_wiring: 1 router markers left, 1 of them at a supply stack now taken out
    eco_wiring: 120 port nets routed again

The last marker was a scan enable tree net against a VDD stack, and its
stack was taken out after the route. In all three stacks of four shapes
were taken out of the grid.

Sign-off
--------

::

    PASS  grid, lvs, routing, drc, ir, clocks, electrical, power, bench, coverage, mutants, gatesim, equiv and the rest
    FAIL  slack        53 of 54 items passed
          fail output_setup/func/SS: -0.00493 ns (at least 0), cfg_rdata[26]$_DFF_P_/QN to cfg_rdata[26]; 1 of 141 endpoints miss
    routing: 0 of 37518 signal nets open, 0 violations, 0 shorts
    drop/VDD pass 0.26314 % (at most 0.5); drop/VSS pass 0.18314 %
    slew/func/TT pass 37.024 ps (at most 60); port_skew/func/SS/clk pass 16.8 ps (at most 50)
    figures: synth_cells=28788 die_area_um2=20300 cell_area_um2=5247 power_mw=56.03 setup_slack_ns=-0.00493 hold_slack_ns=0.003704
    SIGNOFF FAIL dlfb_carrier (not signed off): 27 passed; failed: slack

The router's markers and the LVS short of carrier-route-6 are gone, and the
grid check passes with the three stacks taken out (IR drop on VSS 0.181 to 0.183%). Setup into
registers now passes at every corner (+1.7 ps at SS, ``enc_in_tvalid``),
hold passes in every mode (+3.7 ps at FF), and one output misses:
``cfg_rdata[26]`` by 4.9 ps at SS. Its register is SLVT, and so are the
inverter and the output buffer after it, and the register's QN carries
7.0 fF at 83 ps of slew. The ECO's reading before the reroute was
+4.6 ps, inside its 10 ps margin, and the router moved the port net, one
of 120 port nets that it routed again, for 9.5 ps more.

Change for the next run
-----------------------

``flow/carrier/eco.tcl`` resizes wherever the swaps leave a path inside
the margin, not only where they leave it negative, so that the output's
register and buffers are sized up before the reroute. A scratch run of
the changed repair on the layout of carrier-route-6 (flow variant
``ecotest``, repair only, no reroute) sized two cells up and added one
buffer, so its hold repair took the 4 ps margin and added one hold
buffer: 5 cells new or changed, 9 nets to route again, setup +9.9 ps and
hold +6.6 ps before the reroute::

    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    eco: 1 cells added, hold margin 4 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 5 cells new or changed, 9 nets to route again

The figures of this
run were written to ``runs/signoff.csv``, and the partition's abstract was
written from its layout. The layout itself was not kept: the ECO stage,
started again by a later make target after that change, empties its
folder first, so the next ECO run rebuilds it from the committed scripts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-route-6
     - carrier-eco-6
   * - setup WNS at SS, registers (ps)
     - -11.9
     - +1.7
   * - setup WNS at SS, outputs (ps)
     - -9.3
     - -4.9
   * - hold WNS at FF (ps)
     - +3.2
     - +3.7
   * - router markers / LVS shorts
     - 5 / 1
     - 0 / 0
   * - IR drop VDD / VSS (%)
     - 0.263 / 0.181
     - 0.263 / 0.183
   * - power (mW)
     - 55.99
     - 56.03
