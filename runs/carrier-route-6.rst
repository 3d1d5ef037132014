carrier-route-6: detailed route of carrier-grt-7, finished and judged by sign-off
=================================================================================

Detailed route, fill and finishing of the partition on the global route of
run carrier-grt-7 (commit 6297f17), as ``make carrier-route`` at eight
threads, then ``make signoff-carrier THREADS=12``.

.. image:: images/carrier-route-6.png

Detailed route
--------------

The route took 3 h 49 min and stopped at its iteration limit with 5
violations, against 4 in run carrier-route-5::

    violations by iteration: 21447 5863 5163 1549 913 622 509 427 381 254
      169 148 62 37 23 23 15 15 6 6 6 5 5 5 5

All five sit in the read side's clock gate hub, between x = 87 and 94 um
and y = 15 and 20 um, on the root nets of ``u_ilv_rd``'s gated clocks
against the supply straps: three M3 spacing markers on
``clknet_0_u_ilv_rd/g_queue[2].next_clk``, an M4 spacing marker against
VSS and one M4 short between VDD and
``clknet_0_u_ilv_rd/g_queue[4].staged_clk``.

Sign-off
--------

::

    SIGNOFF FAIL dlfb_carrier (not signed off): 22 passed; failed: grid, routing, ir, lvs, electrical; open: slack, record
    FAIL  grid         nothing fails under the pending row dlfb_carrier:grid: remove the row
    FAIL  electrical   nothing fails under the pending row dlfb_carrier:electrical: remove the row
    fail setup/func/SS: -0.01194 ns, pkt_data[244] to pkt_data_q[244]$_DFF_P_/D; 99 of 14374 endpoints miss, by 0.4411 ns in all
    fail output_setup/func/SS: -0.009304 ns, cfg_rdata[26]$_DFF_P_/QN to cfg_rdata[26]; 2 of 141 endpoints miss
    FAIL  routing      fail shorts: 1 shorts: VDD to clknet_0_u_ilv_rd/g_queue[4].staged_clk on M4 at 93.372 15.381 um
    FAIL  lvs          1 shorts: VDD to clknet_0_u_ilv_rd/g_queue[4].staged_clk
    FAIL  ir           nothing fails under the pending row dlfb_carrier:ir: remove the row
    drop/VDD pass 0.26314 % (at most 0.5), 1.84 mV at clkslew_86 (44.01, 74.25)
    drop/VSS pass 0.18114 % (at most 0.5), 1.27 mV at clkslew_1 (124.848, 158.76)
    PASS  drc, clocks, power, bench, gatesim, mutants, coverage, equiv, crossings, sdc, constrained, exceptions
    figures: synth_cells=28788 die_area_um2=20300 cell_area_um2=5247 power_mw=55.988 setup_slack_ns=-0.01194 hold_slack_ns=0.00319

The grid, IR and electrical failures are the pending rows of carrier-route-5
that this layout no longer needs, and those rows are now removed.
The grid and the data-net slew now pass: the final stage connects the tree
buffers' supplies, and global route's buffering with a slew margin left no
pin over the limit. Hold is met in every mode and corner (timing reports
of the sign-off run):

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-route-5
     - carrier-route-6
   * - router violations after 24 iterations
     - 4
     - 5 (one short to VDD)
   * - setup WNS, func, SS / TT / FF (ps)
     - -8.5 / +37.9 / +61.7
     - -11.9 / +35.3 / +62.0
   * - setup endpoints missing, SS
     - 42
     - 99 and 2 outputs
   * - hold WNS, func, SS / TT / FF (ps)
     - +10.3 / not noted / -7.6
     - +10.3 / +12.2 / +3.2
   * - hold in shift and capture, FF (ps)
     - -7.6
     - +3.2
   * - data pins over the slew limit, SS
     - 68
     - 0
   * - tree buffers without supply
     - 366
     - 0
   * - static IR drop, VDD / VSS
     - not run
     - 0.263% / 0.181%
   * - power at TT (mW)
     - 55.9
     - 56.0

The worst setup path is a ``pkt_data`` input into its port register. The
register is clocked 51.6 ps before the reference register near the mean
arrival that the port delays count from (395.7 against 447.3 ps at SS),
and the path carries a hold buffer (``hold9627``, 34.6 ps) that global
route's 15 ps hold margin put in. The port register kept its standard
threshold, since the path was not within the tree stage's margin there.

Not updated
-----------

``runs/signoff.csv`` was not updated, since the layout is not signed off.

Next
----

The timing ECO on this layout has little to do: swap the missing port
registers to SLVT and take the hold buffers off the port inputs where hold
allows, both without moving a wire or with few new nets, and clear the
hub's five markers by routing their nets again. The hub itself (R24, R25)
is the cause of the one LVS short.
