top-grt-17: leaves within 30 um, the divider's tap near the select, constraints read again at global route
==========================================================================================================

The top's clock tree and global route again on the placement of run
top-grt-15, with the strip's trees of run top-grt-16 and three changes.
The flow ran at four threads. Detailed routing was not run.

.. image:: images/top-grt-17.png
   :width: 600

Cause
-----

* In run top-grt-16 one leaf of the broadcast gate's tree took 16
  registers spread over 131 um, the sparse east end of their row, and its
  registers were the worst hold endpoints at global route (-109.9 ps at
  SS, -125.1 ps at FF).
* The divider takes its tap from any buffer of the ``clk`` tree and moves
  beside it. With taps all along the rebuilt strip trees the first round
  moved it far from the clock select, and the second round then chose
  another tap for the longer wire: the ``axil_clk`` registers came 51.0 ps
  after the ``clk`` registers in run top-grt-16, and 88 to 214 ps before
  them in versions tried on the tree database in sessions of their own.
* Global route timed the port paths from the register that the tree stage
  had picked at the mean clock arrival. In run top-grt-15 that register
  was clocked 73 ps later at global route, so the flow read the encoder
  links 116 ps better than the same layout timed one corner a session
  (-50.5 against -166.2 ps).

Fix
---

* ``flow/top/post_cts.tcl`` halves a node at the middle of its longer
  side while its sinks spread over more than 30 um, even when it holds 16
  or fewer, and gives every leaf the depth of the deepest with buffers
  above a shallow leaf. At 20 um the tree stage's hold repair ran out of
  buffers (``RSZ-0060`` after 8,591 hold buffers), tried in a session of
  its own, since neighbouring scan flops fell into more leaves.
* The divider's tap is taken only from buffers within 40 um of the clock
  select.
* ``flow/top/global_route.tcl`` reports the slack on the tree stage's
  constraints, then reads the constraints again on the global-route
  parasitics, as the partition's global route does, and reports again.

::

    post_cts: clk tree below u_pkt_in/u_in_gate/u_icg rebuilt, 600 sinks, 8 levels, repeaters per level {1 1 1 0 0 0 0 0 0}, 99 builder cells removed
    post_cts: strip leaves, 405 delay buffers
    post_cts: divider on clknet_1_1_0_clk, axil_clk registers -35.3 ps from the clk registers
    post_cts: slow clk tree, 4390 pins, worst slew 52.6 ps at wire40855/A, 0 over 60 ps
    post_cts: after repair: slow setup WNS -96.9 TNS -602.6 (worst -96.9), hold WNS 0.0 TNS 0.0 (worst 21.6) ps

Global route
------------

Global route again ends with no overflow (M2 27.66%, M4 36.07%, M6
16.00%, M7 19.79% used). The strip's trees stay under 60 ps at TT, and
the worst ``clk`` pins are the inputs of the partition branch's feeds of
columns 0 and 3, which the 70 um cut leaves on 70 um wires::

    post_grt: on the tree stage's constraints: slow setup WNS -83.2 TNS -878.9 (worst -83.2), hold WNS -151.3 TNS -11639.5 (worst -151.3) ps
    post_grt: after repair: slow setup WNS -91.9 TNS -1029.5 (worst -91.9), hold WNS -151.3 TNS -6964.0 (worst -151.3) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -147.4 TNS -29080.1 (worst -147.4) ps
    post_grt: rx_clk late at the port registers, mean 756.3 ps, 10.6 ps at most from it (slow, fast)
    clock_typical: default clk tree, 4390 pins, worst slew 72.5 ps at partition_clkfeed_0/A, 2 over 60 ps
    clock_typical: default rx_clk tree, 1716 pins, worst slew 30.2 ps at rx_clk_spine1/A, 0 over 60 ps

The encoder links now meet setup. The worst setup paths are the packet
input gate's enable (-91.9 ps), whose clock pin is clocked at 398 ps at
SS, 568 ps before the bridge register that launches the enable, because
the rebuilt tree below the gate is eight levels deep, and the register
bridge's read data (-83.2 ps).

Hold is worse, on the same registers as in run top-grt-16 although their
leaf now holds them within 30 um. The median cuts put them into nodes
with arms of up to 65 um where the nodes of the same level elsewhere had
a few um, and those arms grew at global route to 50 to 60 ps a stage::

    strip_clk3_2_1_2_2/Y (BUFx12_ASAP7_75t_L)     25.7 fF  58.3 ps
    strip_clk3_2_1_2_2_2/Y (BUFx12_ASAP7_75t_L)   27.8 fF  59.8 ps
    strip_clk3_2_1_2_2_2_1/Y (BUFx12_ASAP7_75t_L) 22.8 fF  60.6 ps
    u_pkt_in/carrier_data[389]$_DFF_P_/CLK        1125.9 ps, launch register's clock 824.4 ps

``u_pkt_in/carrier_data[389]``'s scan input comes from a register of the
register tree, clocked 301 ps earlier at global route, and misses hold by
151.3 ps at SS. The leaf delay buffers balanced the two at the tree stage
on the placement estimate, which sees a long arm and a short one nearly
alike.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-15
     - top-grt-16
     - top-grt-17
   * - global-route overflow
     - 0
     - 0
     - 0
   * - setup WNS after the tree / at global route, SS (ps)
     - -108.3 / -50.5
     - -89.8 / -79.3
     - -96.9 / -83.2 (-91.9 read again)
   * - hold WNS at global route, SS / FF (ps)
     - -65.5 / -62.5
     - -109.9 / -125.1
     - -151.3 / -147.4
   * - func, one corner a session: setup SS, hold SS / FF (ps)
     - -166.2, -65.5 / -73.5
     - -89.0, -109.9 / -125.1
     - -83.2, -151.3 / -147.4
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 17.6 / 18.8 / 12.4
     - 19.6 / 33.8 / 29.0
     - 19.6 / 18.9 / 15.7
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 12.9 / 4.8 / 7.9
     - 25.3 / 22.1 / 23.5
     - 10.6 / 10.9 / 10.0
   * - worst clk slew at global route, SS / TT (ps)
     - 175.7 / 168.8
     - 86.6 / 77.4
     - 80.9 / 72.5
   * - axil_clk registers against the clk registers, tree stage (ps)
     - +2.7
     - +51.0
     - -35.3
   * - cells after the tree
     - 48,857
     - 50,049
     - 50,958

Not checked
-----------

Detailed routing and sign-off were not run. The hold paths between the
``clk`` and ``axil_clk`` registers, which the flow leaves to sign-off,
were not timed.
