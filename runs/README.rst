Runs
====

Every run that decided something has a record beside this table. Figures at
placement come from the flow's own timer at the slow corner with ideal
clocks and estimated wires, so they are estimates until sign-off extracts
the routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - carrier-place-1
     - partition
     - detailed placement
     - -72.7
     - -15,013
     - -13.0 (before repair)
     - not routed
     - not routed
     - 10,411 cells, 20,785 die
   * - carrier-place-2
     - partition
     - detailed placement
     - 0 (worst +4.5)
     - 0
     - -13.0 (before repair)
     - not routed
     - not routed
     - 10,420 cells, 20,785 die
   * - top-place-1
     - top
     - detailed placement
     - -223.4
     - -728.7
     - +0.45
     - not routed
     - not routed
     - 3,739 own cells, 202,869 die
   * - top-place-2
     - top
     - detailed placement
     - 0 (worst +85.6)
     - 0
     - +0.48
     - not routed
     - not routed
     - 3,541 own cells, 202,869 die
   * - bench-1
     - top RTL
     - bench
     - 
     - 
     - 
     - 
     - 
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles
   * - mutants-1
     - top RTL
     - mutants
     -
     -
     -
     -
     -
     - 29 of 30 over all modules, 18 of 20 in control logic
   * - carrier-cts-1
     - partition
     - clock tree; global route stopped
     - +1.6
     - 0
     - -16.6 (slow), -21.1 (fast) after repair
     - 3,905, not converged
     - not routed
     - 11,306 cells
   * - carrier-cts-2
     - partition
     - clock tree and global route
     - -19.7 after the tree, -458 at global route
     - -1,003 after the tree
     - +2.1 (slow), +9.8 (fast) after repair
     - 313
     - see carrier-route-1
     - 40,417 cells
   * - top-cts-1
     - top
     - clock tree; global route stopped
     - -118.1 after repair
     - -4,714
     - -342.2 (slow), -351.0 (fast) after repair
     - 265,667, not converged
     - not routed
     - 51,247 own cells
   * - carrier-route-1
     - partition
     - detailed route, stopped in its optimization iterations
     - -458 at global route
     -
     - -132 (fast) at global route
     - 313
     - 485 router violations after 8 iterations, 478 of them at one channel mouth
     - 40,417 cells
   * - carrier-route-2
     - partition
     - detailed route, stopped after 7 iterations
     - -38.6 after the tree, -48.0 at global route
     - -401 at global route
     - -6.3 after the tree, -12.2 (slow) at global route
     - 0
     - 3,010 router violations after 7 iterations, in two crowded band areas
     - 43,230 cells
   * - top-grt-2
     - top
     - global route of the placed top, before the tree
     - +42.3 (estimate, ideal clocks)
     - 0 (estimate)
     - not repaired
     - 953
     - not routed
     - 39,562 own cells
   * - carrier-route-3
     - partition
     - GDS and sign-off (SIGNOFF FAIL)
     - -133.8 (SS), -36.7 (TT), +17.6 (FF) in sign-off
     - -3,246 at SS in sign-off (110 endpoints)
     - -3.1 (FF), +5.8 (SS) in sign-off
     - 0
     - 0 router violations; DRC and LVS clean in sign-off
     - 36,279 cells, 55.5% utilization
   * - top-cts-2
     - top
     - clock tree and global route (8 passes) on views of the placed partition
     - -17.2 after repair, -108.4 at global route (estimates)
     - -52.9 after repair
     - +16.4 (slow), +9.5 (fast) after repair; -56.6, -74.5 at global route
     - 4,318
     - not routed
     - 46,266 own cells
   * - carrier-route-4
     - partition
     - GDS and sign-off (SIGNOFF FAIL)
     - -29.3 (SS), +16.6 (TT), +39.4 (FF) in sign-off
     - -349 at SS in sign-off (43 endpoints)
     - -3.4 (FF), +6.8 (SS) in sign-off
     - 0
     - 60 router violations, 5 LVS shorts and 2 DRC markers at two SRAM pin edges
     - 37,012 cells, 55.4% utilization
   * - top-route-1
     - top
     - clock tree, global route, one detailed-route iteration (stopped) on views of the routed partition
     - -15.3 after the tree, -291.5 at global route (estimates)
     - -50.3 after the tree, -2,683 at global route
     - +14.7 (slow), -12.8 (fast) after the tree; -364.0, -314.7 at global route
     - 450
     - 43,903 router violations after the first iteration
     - 47,456 own cells
   * - carrier-eco-1
     - partition
     - timing ECO on carrier-route-4, routed again and signed off (variant eco)
     - -135.4 (SS, output enc_out_tuser[3]); registers met
     - -135 at SS in sign-off (1 endpoint)
     - +0.8 (FF) in sign-off
     - (not rerun)
     - 181 router violations, 19 LVS shorts and 5 DRC markers under two SRAMs
     - 37,273 cells
   * - top-route-2
     - top
     - GDS and sign-off, on the views of carrier-route-4
     - -318.0 (SS), -141.7 (TT), -51.4 (FF) in sign-off
     - 54 endpoints miss at SS in sign-off
     - -418.6 (SS), -304.5 (FF) in sign-off; -882.2 in shift
     - 1,714
     - 4,334 router violations, 283 LVS shorts, 1,323 DRC markers
     - 32,947 logic cells, 204,102 die
   * - top-grt-3
     - top
     - clock tree and global route with the column clock feeds, from top-route-2's placement
     - +3.5 after the tree, -144.4 at global route (estimates)
     - -2,501 at global route
     - +17.8 (slow), +9.4 (fast) after the tree; -228.4, -216.4 at global route
     - 1,350
     - not routed
     - 46,300 cells after the tree
   * - top-place-3
     - top
     - placement with test_mode free for repair, from top-route-2's floorplan
     - (not compared)
     - (not compared)
     - (not compared)
     - not routed
     - not routed
     - 171,306 um2 in the flow's count
   * - rc-correlation-1
     - partition and top
     - layer RC against OpenRCX on the routed databases of carrier-route-4 and top-route-2
     -
     -
     -
     -
     -
     - capacitance at placement 0.0% and global route +13.6% on the partition, -11.8% and -4.0% on the top, M5 -28.3% at the top
   * - top-grt-4
     - top
     - floorplan from the track budget, placement, clock tree, global route,
       on the views of carrier-route-4
     - -211.4 at global route (-5.2 after the tree)
     - -3,113.6 at global route
     - -217.5 (slow), -215.6 (fast) at global route
     - 518
     - not routed
     - 202,869 die, 46,755 cells after the tree
   * - top-grt-5
     - top
     - floorplan on the grid's free tracks, carrier groups buffered at both
       ends, no M6 reserve, no timing-driven buffers kept in global
       placement, placement, clock tree, global route, on the rewritten
       views
     - -620.3 at global route (-43.7 after the tree)
     - -12,107.8 at global route
     - -82.3 (slow), -97.4 (fast) at global route
     - 601
     - not routed
     - 203,943 die, 47,487 cells after the tree
   * - flat-timing-2
     - top and partition
     - timing of top-route-2 flat and on views written again (checks as tables over the pin's transition, with derates)
     - -566.7 flat, -568.9 on the new views (SS); -267.0, -267.3 (FF); -318.0 and -51.4 on the old views
     - -
     - (not compared)
     - (not rerun)
     - (not rerun)
     - (unchanged)
   * - top-shift-hold-1
     - top
     - shift hold of top-route-2 traced, stitch with lock-up latches tried on a copy of the finished top (estimate)
     - (not compared)
     - -
     - shift at SS: -882.2 before; divider into the AXI4-Lite chain +31.3 through a latch, top -469.5 (data into the AXI4-Lite flops)
     - (not rerun)
     - (not rerun)
     - 4 lock-up latches
   * - bench-2
     - top and partition RTL, one lane
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles, top 99.84% of lines and 99.34% of branches, 29 of 30 and 19 of 20 mutants
   * - carrier-place-3
     - partition
     - detailed placement, one lane, second RTL freeze
     - -70.8
     - -3,107
     - -12.8 (before repair)
     - not routed
     - not routed
     - 28,926 cells, 20,300 die
   * - carrier-cts-3
     - partition
     - clock tree and global route, one lane, port leaves at the mean and planned scan control trees
     - -6.6 after the tree, -4.8 at global route (frame_start_q)
     - -6.6 after the tree, -8.0 at global route
     - -9.8 (slow and fast) after the tree; -17.8 (slow), -14.1 (fast) at global route
     - 0
     - not routed
     - 36,106 cells after global route
   * - carrier-grt-1
     - partition
     - global route of the one-lane partition, SRAM array in pairs of columns, straps 2.7 um apart
     - -47.8 at global route (estimate)
     - -604.5 at global route
     - -2.5 at global route
     - 0
     - not routed
     - 19,685 um2 core, 52.2% utilization
   * - carrier-grt-2
     - partition
     - global route with the paired array and the new tree together (detailed route started for the pin edges)
     - -60.7 after the tree; -69.0 at global route before repair, -215.3 after
     - -71.3 after the tree; -2,078 at global route after repair
     - -32.3 at global route (frame_start_q)
     - 0, then 12 (M4) after repair
     - detailed route stopped in iteration 14, 19 violations after iteration 13
     - 20,300 die
   * - carrier-grt-3
     - partition
     - global route, read multiplexer joins in the south band, reset port registers at their pins
     - -20.3 at global route before repair, -6.7 after (estimate)
     - -64.3 at global route after repair
     - -7.8 at global route (input port registers)
     - 0, and 0 after repair
     - detailed route stopped after iteration 9 at 463, not converging (south band hot spot)
     - 20,300 die, 36,972 cells with taps
   * - carrier-grt-4
     - partition
     - global route with the multiplexer joins back in the channels
     - -4.5 at global route before repair, -8.6 after (estimate)
     - -9.7 at global route after repair
     - -27.2 at global route (cfg_wstrb_q, an input port)
     - 0, and 0 after repair
     - detailed route stopped after iteration 6 at 1,766, not converging (east half of the south band)
     - 20,300 die, 39,956 cells with taps
   * - carrier-grt-5
     - partition
     - placement, tree and global route at placement density 0.50 (south band at 0.51)
     - -5.2 at global route after repair (estimate)
     - -9.2 at global route after repair
     - +1.6 at global route after repair
     - 0, and 0 after repair
     - detailed route stopped at the session's end, 33 violations after iteration 10
     - 20,300 die, 35,221 cells with taps
   * - top-shift-hold-2
     - top
     - placement and clock tree with the lock-up latches and the clock select's B1 balanced, on the views of carrier-route-4 (estimates)
     - -33.3 (func, SS) after the tree
     - -83 (func, SS)
     - shift: -36.6 (SS), -31.7 (FF), an input port; registers into the AXI4-Lite flops +32.3 (SS), was -486.2; func -412.3 (SS) at a lock-up latch
     - not routed
     - not routed
     - 4 lock-up latches, 16 delay buffers removed from B1
   * - bench-3
     - top RTL, one lane
     - bench, coverage, mutants, with reset timing checked to the cycle
     -
     -
     -
     -
     -
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles, 99.84% of lines and 99.34% of branches, 29 of 30 and 19 of 20 mutants
   * - bench-4
     - top RTL, one lane
     - bench, coverage, mutants, with the credit and encoder reset windows checked
     -
     -
     -
     -
     -
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles, 99.84% of lines and 99.34% of branches, 29 of 30 and 19 of 20 mutants
   * - bench-5
     - top RTL, one lane
     - bench, coverage, mutants, with the AXI4-Lite read priority, the master's reset in the ready cycle and the slave's power-up checked
     -
     -
     -
     -
     -
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles, 99.84% of lines and 99.35% of branches, 29 of 30 and 19 of 20 mutants
   * - bench-6
     - top RTL, one lane
     - bench, coverage, mutants, with the AXI4-Lite read priority checked for back-to-back writes and for a read caught by a core reset
     -
     -
     -
     -
     -
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles, 99.84% of lines and 99.35% of branches, 29 of 30 and 19 of 20 mutants
   * - bench-7
     - top RTL, one lane
     - bench, coverage, mutants, with a packet one byte too long for its region after a packet that starts past a pad byte; the packer with the plus-3 room amount removed passed every run before and now fails the ``errors`` run at the encoder port and at ``DROPPED_LONG[5]``
     -
     -
     -
     -
     -
     - 9 of 9 runs pass, 1000 symbols per lane per 1,000 cycles, 99.84% of lines and 99.35% of branches, 29 of 30 and 19 of 20 mutants
   * - top-grt-6
     - top
     - synthesis, floorplan, placement, clock tree and global route on the one-lane views of carrier-grt-2, receive port buffers at their pins, column clock feeds down the upright channels, rx_clk trunk to stage 2 with equal arms
     - -127.5 at global route (-118.5 after the tree)
     - -1,178.0 at global route
     - -398.7 (slow), -501.6 (fast) at global route, rx_clk trunk routed out of the mid channel
     - 364
     - not routed
     - 203,485 die, 48,473 cells after the tree
   * - top-grt-7
     - top
     - clock tree and global route on the placement of top-grt-6, rx_clk trunk with a repeater every 20 um, lock-up latches out of func by an SDC exception that checks they reach only scan inputs
     - -298.1 at global route (-118.7 after the tree)
     - -1,648.9 at global route
     - -57.0 (slow), -64.0 (fast) at global route; func one corner a session -68.1 (SS), -99.0 (FF)
     - 218
     - not routed
     - 203,485 die, 49,558 cells after the tree
   * - top-grt-8
     - top
     - clock tree with clusters of 16 within 20 um, clock wires over 60 um buffered, clk port buffer at its pin; stopped in hold repair (RSZ-0060), changes taken out
     - -174.1 before repair
     - -8,001.7 before repair
     - -181.6 (slow) before repair, -45.2 when repair stopped
     - not routed
     - not routed
     - 8,348 hold buffers when repair stopped
   * - top-grt-9
     - top
     - clock tree and global route as top-grt-7 with clusters of 16 within 20 um alone; change taken out
     - -232.6 at global route (-114.3 after the tree)
     - -2,505.7 at global route
     - -151.7 (slow), -169.2 (fast) at global route
     - 217
     - not routed
     - 49,424 cells after the tree
   * - carrier-route-5
     - partition
     - detailed route of carrier-grt-5 (4 violations after 24 iterations), GDS and sign-off (SIGNOFF FAIL)
     - -8.5 (SS) in sign-off, pkt_data[47]
     - -137.7 at SS in sign-off (42 endpoints)
     - -7.6 (FF) in sign-off, 80 endpoints
     - 0
     - routing, LVS and DRC met; 366 tree buffers without supply connections
     - 20,300 die, 55.1% utilization
   * - top-grt-10
     - top
     - global route on the tree of top-grt-7 with 80% of M6 held back along the whole mid channel; stopped at the 20th rerouting pass, change taken out
     - not reached
     - not reached
     - not reached
     - 936 in the router's report at the 20th pass (68 in top-grt-7), growing
     - not routed
     - no database written
   * - top-grt-11
     - top
     - clock tree and global route on the placement of top-grt-6, rx_clk spines in the stage fences, 80% of M6 kept free in the two rows where the south row's links change layer (taken out again)
     - -277.4 at global route (-118.7 after the tree)
     - -2,947.1 at global route
     - -61.4 (slow), -80.9 (fast) at global route; func one corner a session -69.5 (SS), -97.3 (FF)
     - 313
     - not routed
     - 203,485 die, 49,524 cells after the tree
   * - top-grt-12
     - top
     - clock tree and global route as top-grt-11 without the M6 reserve, each rx_clk stage's other subtrees pulled to their loads
     - -141.4 at global route (-118.7 after the tree)
     - -1,444.1 at global route
     - -62.3 (slow), -64.7 (fast) at global route; func one corner a session -62.3 (SS), -89.5 (FF)
     - 446
     - not routed
     - 203,485 die, 49,517 cells after the tree
   * - top-grt-13
     - top
     - global route on the tree of top-grt-12 with the 10% worst nets given preference; same result to the last figure, change taken out
     - -141.4 at global route
     - -1,444.1 at global route
     - -62.3 (slow), -64.7 (fast) at global route
     - 446
     - not routed
     - as top-grt-12
   * - top-grt-14
     - top
     - clock tree and global route as top-grt-12 with a buffer on each half of every stage's spine
     - -136.1 at global route (-118.7 after the tree)
     - -1,428.5 at global route
     - -57.1 (slow), -61.6 (fast) at global route
     - 108 (all M6)
     - not routed
     - 203,485 die, 49,437 cells after the tree
   * - carrier-eco-2
     - partition
     - timing ECO on carrier-route-5 (SDC read again on the extracted tree, 211 port registers at the fastest threshold); reroute not finished
     - +10.0 before the reroute (flow's reading)
     - 0 before the reroute
     - +4.0 (fast) before the reroute, 274 hold buffers
     - (not rerun)
     - reroute stopped, not converging, at 2,853 router violations after 7 iterations (variant eco, saved SDC)
     - 382 cells new or changed
   * - carrier-grt-6
     - partition
     - tree stage with 219 port registers at the fastest threshold, global route with a 25 ps hold margin; stopped in the second route
     - -2.8 after the tree, -5.7 at the first route (estimates)
     - -5.7 at the first route
     - -1.7 at the end of the first hold repair, 5,130 hold buffers
     - extra iterations for overflow after the repair, stopped
     - not routed
     - 42,740 cells after the hold repair, no database written
   * - carrier-grt-7
     - partition
     - tree stage as carrier-grt-6, global route with a 15 ps hold margin and setup, hold and slew repaired again after its second route
     - -11.3 at global route after repair (estimate), cfg_rdata[26]
     - -68.5 at global route after repair
     - +3.6 at global route after repair, 1,526 hold buffers
     - 0, and 0 after repair
     - routed in carrier-route-6
     - 20,300 die
   * - carrier-eco-3
     - partition
     - timing ECO on carrier-route-5 as carrier-eco-2, rerouted in rounds with every marker net cleared after each; stopped in the second round
     - +10.0 before the reroute (flow's reading)
     - 0 before the reroute
     - +4.0 (fast) before the reroute, 274 hold buffers
     - (not rerun)
     - 4,283 markers after the first round (four iterations), 6,616 after two iterations of the second
     - 382 cells new or changed
   * - carrier-grt-8
     - partition
     - placement to global route with the port flops packed at half density into 24 edge rows and one site of global placement padding; not kept
     - -21.8 at global route after repair (estimate), a pkt_data port register
     - -70.9 at global route after repair
     - +0.2 at global route after repair; 4,829 hold buffers at the tree stage
     - 0, and 0 after repair
     - not routed; the north edge's bins unchanged (72 to 85%), the hub's up to 86%
     - 20,300 die
   * - top-grt-15
     - top
     - synthesis to global route on the views of the routed partition (carrier-route-5), scripts of top-grt-14
     - -50.5 at global route (-108.3 after the tree); func one corner a session -166.2
     - -393.0 at global route
     - -65.5 (slow), -62.5 (fast) at global route; func one corner a session -65.5 (SS), -73.5 (FF)
     - 0
     - not routed
     - 203,485 die, 48,857 cells after the tree
   * - top-grt-16
     - top
     - clock tree and global route on the placement of top-grt-15, the strip's clk trees built again (median halving, leaves of 16) and clock wires cut every 70 um
     - -79.3 at global route (-89.8 after the tree); func one corner a session -89.0
     - -687.3 at global route
     - -109.9 (slow), -125.1 (fast) at global route, on one leaf spread over 131 um
     - 0
     - not routed
     - 203,485 die, 50,049 cells after the tree
   * - top-grt-17
     - top
     - as top-grt-16 with leaves within 30 um and every leaf at one depth, the divider's tap within 40 um of the clock select, constraints read again at global route
     - -91.9 at global route (-83.2 on the tree stage's constraints, -96.9 after the tree); func one corner a session -83.2
     - -1,029.5 at global route
     - -151.3 (slow), -147.4 (fast) at global route, registers below long arms of median cuts
     - 0
     - not routed
     - 203,485 die, 50,958 cells after the tree
   * - top-grt-18
     - top
     - as top-grt-17 with the strip trees' nodes halved at the middle of their box
     - -79.4 at global route (-118.5 on the tree stage's constraints, -127.4 after the tree); func one corner a session -64.0
     - -1,250.9 at global route
     - -39.0 (slow), -56.4 (fast) at global route
     - 0
     - not routed
     - 203,485 die, 50,696 cells after the tree
   * - top-grt-19
     - top
     - as top-grt-18 with clock wires and the strip trees' arms cut every 50 um
     - -141.2 at global route (rx_out_data[428]; -123.7 after the tree); func one corner a session -150.7
     - -1,263.5 at global route
     - -48.6 (slow), -57.3 (fast) at global route
     - 0
     - not routed
     - 203,485 die, 50,563 cells after the tree
   * - carrier-route-6
     - partition
     - detailed route of carrier-grt-7 (5 violations after 24 iterations, all in the read side's clock gate hub), GDS and sign-off (SIGNOFF FAIL)
     - -11.9 (SS) in sign-off, pkt_data[244]
     - 99 endpoints and 2 outputs miss at SS
     - +3.2 (FF) in sign-off, met in every mode
     - 0
     - one LVS short (VDD to a gated clock root of u_ilv_rd); grid and data-net slew met
     - 20,300 die
   * - carrier-eco-4
     - partition
     - timing ECO on carrier-route-6 by threshold swaps (212 port registers, 174 other cells, 2 sized up); reroute stopped after two iterations
     - +4.6 before the reroute (flow's reading)
     - 0 before the reroute
     - +3.2 (fast) before the reroute, no hold buffer
     - (not rerun)
     - 4,062 and 1,194 router violations after iterations 0 and 1, from 7 cleared nets
     - 2 cells changed in footprint
   * - carrier-eco-5
     - partition
     - as carrier-eco-4 without the incremental global route; rerouted for 11 iterations, stopped on its port-wire report before writing the layout
     - +4.6 before the reroute (flow's reading)
     - 0 before the reroute
     - +3.2 (fast) before the reroute
     - (not rerun)
     - 7 router markers, all in the read side's clock gate hub, 5 of them against supply via stacks
     - 2 cells changed in footprint
   * - carrier-eco-6
     - partition
     - timing ECO on carrier-route-6 by threshold swaps (386 cells, 2 sized up, no cell added), reroute of 7 nets with 3 supply via stacks taken out at the hub's markers, GDS and sign-off (SIGNOFF FAIL on one output)
     - -4.9 (SS) in sign-off, cfg_rdata[26]; +1.7 into registers
     - 1 output misses at SS
     - +3.7 (FF) in sign-off, met in every mode
     - 0
     - routing, LVS and DRC clean; 1 router marker left at a stack then taken out
     - 20,300 die
   * - carrier-eco-7
     - partition
     - timing ECO on carrier-route-6 resizing within the margin, reroute, and a trim that wrote the layout after its own extraction (layout broken)
     - not judged: the trim read -9.5 on open nets, sign-off +7.3
     - not judged
     - +6.8 (FF) in sign-off, not judged
     - (not judged)
     - 2 open nets, 15,453 M2 minimum-area and thousands of spacing markers from the trim's database
     - 20,300 die
   * - carrier-eco-8
     - partition
     - timing ECO on carrier-route-6 with threshold swaps made in the database and resizing only on a miss; stopped twice, the second time after 7 reroute iterations
     - +10.0 before the reroute (flow's reading)
     - 0 before the reroute
     - +6.6 (fast) before the reroute, 1 hold buffer
     - (not judged)
     - 634 router markers left with 13 nets to route, 543 of them M1 and M2 spacing found on the loaded layout
     - 6 cells changed
   * - carrier-eco-9
     - partition
     - as carrier-eco-8 with the nets of the loaded layout's 783 router markers cleared before the reroute; stopped after 6 iterations
     - +10.0 before the reroute (flow's reading)
     - 0 before the reroute
     - +6.6 (fast) before the reroute
     - (not judged)
     - 3,065 router markers after iteration 5, not converging
     - 311 nets cleared in the hub
   * - carrier-eco-10
     - partition
     - the ECO of carrier-eco-7 (kit's repair for the swaps, resizing within the margin, reroute of every cleared net) with the trim extracting in a session of its own; GDS and sign-off (SIGNOFF FAIL on one setup endpoint and one routing marker)
     - -7.1 (SS) in sign-off, enc_in_tvalid to in_entry_data[1][35]; outputs +4.8
     - 1 register input misses at SS
     - +6.8 (FF) in sign-off, met in every mode
     - 0
     - LVS and DRC clean; 1 V3 cut-spacing marker in sign-off's routing check
     - 20,300 die
   * - carrier-fix-1
     - partition
     - trial fix step on the trimmed layout of carrier-eco-10 (a stray buffer moved, its nets and one marker's nets routed again); not converged, not kept
     - -9.5 (flow's reading, before the step)
     - (not judged)
     - +6.8 (flow's reading, before the step)
     - 0
     - 26 and 31 router markers left after ten iterations; 337 after iteration 0 with the clock rule kept, 59 without it
     - (unchanged outline)
   * - carrier-eco-11
     - partition
     - ECO with threshold swaps in the database in a session of their own, the kit's repair after them, and the clock rule taken off for the reroute (18 nets); GDS and sign-off, SIGNOFF PASS
     - +4.2 (SS) in sign-off, cfg_rdata[26] output; met in every mode and corner
     - 0
     - +6.6 (FF) in sign-off, met in every mode
     - 0
     - sign-off's routing, LVS and DRC checks pass; 53 markers in the router's own report
     - 20,300 die
   * - top-grt-20
     - top
     - synthesis to global route on the views of the routed partition (carrier-route-6); partitions balanced against the registers and slew, setup and hold repaired at global route
     - -8.3 at global route after repair (-94.6 before, -99.3 after the tree), the packet input gate's enable; func one corner a session -80.2
     - -8.3 at global route after repair
     - -3.9 (slow), +4.1 (fast) at global route after repair, 2,258 hold buffers; func one corner a session -23.9 (SS), -62.6 (FF), on clk to axil_clk paths
     - 0
     - not routed
     - 203,485 die, 50,650 cells after the tree, 53,606 after global route
   * - top-route-3
     - top
     - trial detailed route of top-grt-20 at four threads, stopped 90% through iteration 1 after 2 h 33 min; not kept
     - not extracted
     - not extracted
     - not extracted
     - 0 at global route
     - 19,550 router violations after iteration 0 (4,741 shorts), 6,483 at 90% of iteration 1
     - 203,485 die
   * - top-grt-21
     - top
     - synthesis to global route on views of carrier-eco-7 (a broken layout); strip clock gates at SLVT, setup repair kept off the clock trees, crossing hold repaired with the fast views alone
     - -22.0 at global route after repair; func one corner a session -21.8 (encoder links into partitions, from the broken views)
     - -21.8 one corner a session
     - met at SS and FF in func one corner a session (3,486 and 221 hold buffers); shift and capture -8.8 (FF) on OpenSTA's reading of gated registers
     - (not routed)
     - no overflow; one clk leaf at 61.6 ps (TT)
     - (unchanged outline)
   * - top-route-4
     - top
     - detailed route of top-grt-20 at seven threads, not ended in the session
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - 19,550 violations after iteration 0, 72 after iteration 6, 9 after iteration 21, the iterations from 7 on one thread; markers in two spots at the mid channel's height
     - (unchanged outline)
   * - top-route-5
     - top
     - detailed route of top-grt-21 at seven threads, stopped after iteration 6 by choice, finished with the layout of carrier-eco-10; trial sign-off (not recorded), SIGNOFF FAIL
     - -133.0 (SS) in sign-off, u_pkt_in/carrier_data[37] into u_carrier7; -6.2 (TT)
     - 121 endpoints miss at SS, 4,938 ps in all
     - -12.7 (FF) in sign-off, 85 endpoints; met at SS and TT
     - 0 at global route
     - 39 router markers, 37 at two strap pairs on the mid channel's height; 39 sign-off routing markers, 13 LVS shorts, 1,891 M6.W.2 and 18 other DRC markers on 415 of 2,072 windows; IR 1.29% and 1.45%
     - 203,485 die
   * - top-repair-1
     - top
     - trial route repair of top-route-5 (18 via stacks taken out, 41 nets cleared, ten router iterations); not converged, not kept
     - (not read)
     - (not read)
     - (not read)
     - (not read)
     - 946 markers after iteration 0, 425 after ten, against the 39 it started from
     - (unchanged outline)
   * - top-grt-22
     - top
     - synthesis to global route on the views of carrier-eco-11 (signed off), at three threads; crossings' hold repaired with the fast views alone
     - -11.4 at global route after repair; func one corner a session -11.1 (enc_in_tvalid into u_carrier2)
     - -11.1 one corner a session
     - met in func at SS and FF one corner a session (793 and 260 hold buffers); shift -7.5 (FF) on u_carrier1/enc_out_tready
     - 0
     - not routed; clk slew 54.5 ps at TT, none over 60 ps
     - 203,485 die, 50,649 cells after the tree
   * - top-cts-3
     - top
     - synthesis to the tree stage on the views of carrier-eco-11, the divider first in its scan chain; stopped in the tree stage's hold repair (RSZ-0060 after 8,482 buffers)
     - (not read)
     - (not read)
     - -148.8 (SS) and -102.1 (FF) before repair
     - not routed
     - not routed
     - 203,485 die
   * - top-route-6
     - top
     - the flow's top from synthesis to GDS on the views of carrier-eco-11 (make top-grt, top-final, top-eco), detailed route at eight threads, threshold-swap ECO; sign-off SIGNOFF OPEN (26 checks pass; open: slack, clocks, electrical)
     - -42.7 (SS) in sign-off after the ECO (-101.5 before it), enc_out4_tready into u_carrier4; +80.3 at TT
     - -113.7 (SS, 8 endpoints)
     - -13.7 (FF, 75 endpoints), -2.5 (TT), met at SS; output hold -6.3 (FF)
     - 0 at global route
     - 0 router violations after iteration 7; sign-off's routing, LVS and DRC pass; IR 1.61% and 1.78%; 3 pins over the slew limit at SS; clk port skew 57.3 ps
     - 203,485 die, 39,708 logic cells at global route
   * - top-eco-1
     - top
     - the top's ECO with new cells on the routed layout of top-route-6: partition clock stages, port registers moved, slew and hold repair, rewiring at eight threads (51 min), threshold swaps; sign-off SIGNOFF FAIL only on a stale pending row (26 checks pass; open: slack, electrical)
     - met at every corner in sign-off (-77.8 in the flow's reading before the swaps)
     - 0.0
     - met in func; -1.5 (FF) in shift and capture on one endpoint
     - (not run)
     - 0 router violations after iteration 6; routing, LVS, DRC and IR pass; clocks met; 12 pins over the slew limit at SS, 26 at FF
     - 203,485 die, 376 cells added by the ECO
   * - top-eco-2
     - top
     - the top's ECO as committed, on the routed layout of top-route-6: top-eco-1 plus partition input pins held to 300 ps, a shift-mode hold step and slew swaps; rewiring at eight threads (59 min); sign-off SIGNOFF OPEN (26 checks pass; open: slack, clocks, electrical)
     - +1.9 (SS) in sign-off
     - 0.0
     - -5.4 (FF, 4 endpoints) in func; -8.1 (FF, 17 endpoints) in shift and capture
     - (not run)
     - 0 router violations after iteration 4; routing, LVS, DRC and IR pass; clock slew 98.4 ps at TT on 3 pins; 1 pin over the slew limit at SS, 16 at FF
     - 203,485 die, 415 cells added by the ECO
   * - rebuild-1
     - both levels
     - from an empty build folder: the partition to sign-off, the top with the new AXI4-Lite slave through global route and into detailed route (stopped there)
     - partition +4.2 (SS) in sign-off; top -89.3 (SS) after the tree and -10.1 (SS) at global route, flow's reading
     - partition 0.0
     - partition +6.6 (FF)
     - (top not routed)
     - partition as carrier-eco-11
     - partition SIGNOFF PASS, the same figures as carrier-eco-11
   * - top-route-7
     - top
     - the top with the new AXI4-Lite slave from synthesis to GDS on the views of carrier-eco-11 (make signoff, flow of 2b1e00a, RTL of be97428), then an ECO (top-eco-3) whose in-session route restarts left 18,575 markers and whose supply stack trims cut VDD off short rows; no sign-off
     - -164.7 (SS) in the flow's final report, the reset tree into the clock divider; -19.6 (SS) at global route, flow's reading
     - -1915.9 (SS), flow's final report
     - met at global route after the crossing step (flow's reading)
     - 0 at global route
     - 115 router violations after iteration 9, at the west edge (x 0 to 10 um, y 160 to 170 um)
     - 203,485 die
   * - top-eco-4
     - top
     - the top's ECO on the routed layout of top-route-7: late clock branches to SLVT, the reset tree bypassed into the divider, slew and hold repair, rewiring in three sessions (two pin-access stops), threshold swaps, then a last step of two swaps timed one corner a session; sign-off SIGNOFF FAIL before the last step (25 checks pass, DRC and LVS among them); after it every check but DRC, mutants, coverage, bench and RTL ran: electrical and routing open on pending rows, goals an error for want of the bench's figure, the rest pass
     - +11.0 (SS), +126.6 (TT), +178.4 (FF) in sign-off
     - 0.0
     - met in every mode and corner after the last step (-0.08 at FF on 2 endpoints before it)
     - (not run)
     - 1 router marker (M2 spacing at the west edge), failed by sign-off's routing check; LVS, DRC and IR pass; port skew 48.7 ps at SS; 2 pins over the slew limit at SS
     - 203,485 die
   * - rebuild-2
     - both levels
     - from an empty build folder: the partition to its ECO and abstract (SIGNOFF PASS, figures as carrier-eco-11), the top through its tree (the same readings as top-route-7) into global route (stopped at the session's end); trials of the top ECO's two new repairs on the placed top and the finished partition
     - partition +4.2 (SS) in sign-off; top -90.8 (SS) after the tree, flow's reading
     - partition 0.0
     - partition +6.6 (FF)
     - (top not routed)
     - partition: 5 router violations after the route's last iteration, as carrier-route-6
     - partition as carrier-eco-11
   * - rebuild-3
     - partition
     - from an empty build folder: the partition through global route and into detailed route, stopped after 10 of its 25 iterations, 3.3 hours in, when its pace (about 20 minutes an iteration on one thread) showed that it could not finish within the session; each stage 1.4 to 1.7 times as long as in rebuild-2 on this machine; no layout
     - (not routed)
     - (not routed)
     - (not routed)
     - partition 0 at global route
     - partition: 254 router violations after the route's tenth iteration, as in rebuild-2 at each iteration
     - (no layout)
