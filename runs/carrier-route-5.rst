carrier-route-5: the one-lane partition routed and judged by sign-off
=====================================================================

``make carrier-route carrier-final`` on the global-routed database of run
carrier-grt-5 (the build's stages up to global route were current, with
the scripts of commit 9b815f3), detailed route at eight threads, then
``signoff run signoff/dlfb_carrier.toml -j 3`` on the finished layout. The
final stage ran a second time during sign-off, with the supply hook
described below, so the sign-off's later groups (drc, clocks, sdc, rtl)
read the second final's files. Only supply connections differ between the
two finals, and the GDS has the same shapes.

.. image:: images/carrier-route-5.png
   :width: 450

Detailed route
--------------

The router converged and ended with 4 violations after the stage's 24
iterations, in 3 h 15 min at eight threads (13 h 41 min of CPU), the
first one-lane partition that routed to the end::

    19,352 4,682 3,940 1,001 408 311 230 191 115 98      (iterations 0 to 9)
    33 28 24 24 10 9 9 9 9 7 4 4 4 4 4                   (iterations 10 to 24)

From iteration 10 on, every violation sat in one 8 by 10 um spot of the
south band (x 84 to 92 um, y 12 to 22 um), 82% full of cells. It holds
the read side's clock hub: 26 of ``u_ilv_rd``'s clock gates, 42 BUFx12
tree buffers of its gated clocks and the queue stages' registers, under
an M5 strap whose via stack lands on M3 and M4 at every rail. The four
left are spacing between two gated clock nets and that stack::

    Metal Spacing  net:VDD net:clknet_0_u_ilv_rd\/g_queue\[9\].current_clk   M4 (87.92, 19.66)
    Metal Spacing  net:u_ilv_rd/g_queue\[9\].staged_clk net:VDD               M3 (87.89, 14.29), (87.89, 14.83), (87.89, 15.37)

Sign-off
--------

``signoff run`` took 36 minutes and ended in SIGNOFF FAIL. For the first
time at the partition, routing, LVS, DRC and clocks pass. The router's
four markers are not among sign-off's routing rules, which read the
finished layout (0 violations, no short, no open).

.. list-table::
   :header-rows: 1

   * - check
     - carrier-route-4 (two lanes)
     - carrier-route-5
   * - setup, func, SS
     - -29.3 ps, 43 endpoints
     - -8.5 ps (``pkt_data[47]``), 42 endpoints, 137.7 ps in all
   * - hold, FF (every mode)
     - -3.4 ps, 10 endpoints
     - -7.6 ps (``u_ilv_wr`` into the SRAM input registers), 80 endpoints
   * - slew, SS / TT / FF (320 ps)
     - 481 pins, 409 ps
     - 68 / 20 / 29 pins, 371 ps worst (``place3503/A``)
   * - clock pin slew, TT (60 ps)
     - 76.0 ps, 28 pins
     - 41.5 ps, met
   * - port skew, SS (50 ps of the mean)
     - 20.7 ps
     - 24.6 ps, met
   * - routing, LVS, DRC
     - 60 violations, 5 shorts, 2 markers
     - met
   * - grid
     - met
     - 732 supply pins on no net
   * - IR drop
     - 0.500%
     - not run (the supply pins above)
   * - power
     - 57.8 mW
     - 55.9 mW
   * - die, synthesized cells
     - 20,854 um2, 30,729
     - 20,300 um2, 28,788

The worst setup paths are port paths. An input such as ``pkt_data[47]``
passes two buffers (one of them for hold) into its port register, which
is clocked at 386 ps, 70 ps before the register (456 ps) that sign-off's
port delays count from, and the output ``cfg_rdata[8]`` leaves a register clocked 8 ps after it
through its QN pin, which also drives the scan chain. The flow's final
report put the worst at ``cfg_rdata[8]`` (-7.3 ps) and ``pkt_data[47]`` at
+4.5 ps, 13 ps apart from sign-off: the saved SDC kept the reference
register chosen at global route, whose arrival moved after routing.

The 366 buffers of the ``scan_en`` and ``test_mode`` trees have no supply
connection in the database. Placement builds them don't-touch, and
``global_connect`` skips a don't-touch cell, so neither placement nor the
final stage tied their VDD and VSS pins to the grid. The cells sit on the
rails, so the GDS is whole, but the grid check fails and the IR analysis
cannot run.

Stage margins
-------------

.. list-table:: Worst setup at SS in the functional mode
   :header-rows: 1

   * - stage
     - worst setup
     - against sign-off
   * - after the tree and repair
     - -6.6 ps
     - 2.0 ps optimistic
   * - global route and repair
     - -5.2 ps
     - 3.3 ps optimistic
   * - sign-off
     - -8.5 ps
     -

Both stages lie within 25 ps of sign-off.

Fixes
-----

* The final stage connects the supplies of don't-touch cells (a final
  hook that lifts the hold for ``global_connect`` alone) and stops if any
  supply pin is still on no net. The check was seen to fail on this run's
  first final database (732 pins) and to pass after the connection.
* The timing ECO reads the constraints again on the extracted tree, so
  that its port delays count from the same register as sign-off's, and
  swaps the registers of port paths within its margin to the fastest
  threshold before its repair (run carrier-eco-2).
* The ECO also routes again the nets of the router's last markers.

Not checked
-----------

Mutants and goals pass. The record group fails because
``runs/signoff.csv`` holds carrier-route-4's figures. This layout is not
the partition's sign-off of record, and no views were written from it.
