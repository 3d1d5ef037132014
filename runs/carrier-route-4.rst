carrier-route-4: the partition with the last RTL changes, routed and judged by sign-off
======================================================================================

The partition from synthesis to GDS with the RTL of commit bd6e565 (8-bit
``cfg_wdata``, skid register loaded on every take, copied ingress read
pointer and bank select) and the scripts of commit 61db737 (``test_mode``
buffered by placement's repair, flops on branch nets moved to leaves, scan
inputs false-pathed for setup in the functional mode, fitted layer RC
table), four threads, then ``signoff run signoff/dlfb_carrier.toml
--record`` on the finished layout. The bench of commit 4288f4d was in the
tree when sign-off ran.

.. image:: images/carrier-route-4.png
   :width: 450

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-route-3
     - carrier-route-4
   * - cells placed (taps aside)
     - 30,198
     - 30,814
   * - balancing buffers, leaf means after balancing (slow)
     - 1,864, up to 464 ps
     - 2,072, 429 to 470 ps
   * - flops moved from branch nets to leaves
     - (no such step)
     - 0
   * - hold buffers after the tree
     - 2,334
     - 2,280
   * - setup WNS after the tree and repair (ps)
     - -110.3
     - -33.6
   * - global-route overflow
     - 0
     - 0
   * - setup / hold WNS at global-route parasitics (ps)
     - -46.5 / -33.4
     - -33.8 / -6.0
   * - detailed-route violations, first iterations
     - 16,214, 2,982, 2,634, 277, 26, 1, 1, 0
     - 19,281, 5,254, 4,406, 1,610, 988, 647, 575, 456, 378, 316
   * - detailed-route violations at the end
     - 0 after 8 iterations (45.7 min)
     - 68 after 24 iterations (144 min)
   * - flow's final report, setup WNS / TNS (ps)
     - -56.6 / -2,563
     - -30.5 / -405

The 68 violations left by the router are all at the pin edges of
``u_bank5`` and ``u_bank6`` (x 60 to 75 um, y 24 to 45 um), where the SRAMs'
address and data pins on M4 meet the read-side flops of their channel.

Sign-off
--------

``signoff run`` took 29 minutes and ended in SIGNOFF FAIL. Passed: lock,
design, bench, coverage (99.5% of lines, 99.0% of branches), size, equiv,
rtl, crossings, placement, macros, grid, power, ir, corners, parasitics,
sdc, constrained, exceptions, goals. Antenna is not applicable.

.. list-table:: Slack from sign-off (ns)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -0.029
     - +0.017
     - +0.039
     - +0.007
     - +0.002
     - -0.003
   * - shift
     - +8.607
     - +8.700
     - +8.749
     - +0.007
     - +0.002
     - -0.003
   * - capture
     - +8.607
     - +8.700
     - +8.749
     - +0.007
     - +0.002
     - -0.003

At SS in the functional mode 43 of 14,702 endpoints miss setup, by
0.349 ns in all::

     36 enc_in_tvalid -> in_entry_data
      6 pkt_data -> pkt_data_q
      1 frame_start -> frame_start_q   (worst, -29.3 ps)

These are port inputs whose data paths are short (75 ps from the pin to
``frame_start_q``). Their port flops are clocked early: ``frame_start_q``
at 357 ps against 425 ps at the flop that the port delays count from. The
misses of run carrier-route-3 from ``enc_out_tready``, the ingress read
pointer, the scan inputs and the bank select are gone. Ten endpoints miss
hold at FF by 10.9 ps in all (worst -3.4 ps, a scan link into
``u_ingress``).

Other failures:

- routing: the router's 60 violations at the ``u_bank5`` and ``u_bank6``
  pin edges, and lvs: five shorts there (``rd_addr[3]``, ``rd_addr[7]``,
  ``rd_bank[1]`` and four internal nets of ``u_ilv_mem``).
- drc: two M4.S.1 markers at (98.58, 16.22) um.
- electrical: 481 SE pins at up to 0.409 ns of slew at SS (limit
  0.32 ns), on the ``scan_en`` net into ``u_ilv_rd``. The ``test_mode``
  net to the clock gates now passes.
- clocks: 28 clock pins at up to 76.0 ps of slew at TT (limit 60 ps), the
  worst at ``u_ilv_mem/g_input[4].wdata_reg[3]``. Port skew now passes
  (worst 20.7 ps from the mean).
- structure, gatesim and mutants: the checks pass, and fail only because
  their pending rows are still listed.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - carrier-route-3
     - carrier-route-4
   * - cells in the finished layout (taps and fill aside)
     - 36,279
     - 37,012
   * - utilization
     - 55.5%
     - 55.4%
   * - registers
     - 7,029
     - 7,046
   * - mutants, all / control
     - 26 / 13
     - 29 / 18
   * - power
     - 57.6 mW
     - 57.8 mW
   * - IR drop (budget 0.5%)
     - 0.47% VDD, 0.42% VSS
     - 0.500%
   * - clock latency, skew at SS
     - 395 ps, 162 ps
     - 397 ps, 98 ps

Timing ECO
----------

``make carrier-eco`` first stopped in setup repair with signal 11 in the
resizer's buffer-removal move (``stitchTrees``), so the stage now repairs
setup with ``-skip_buffer_removal``. The second attempt, on the flow's own
extraction, resized 156 cells but left ``frame_start`` at -30.5 ps, and
put in 441 hold buffers. 1,118 nets were routed again. Detailed routing
went 3,076, 1,008, 942, 197, 100, 89, 80 violations in seven iterations
(about 50 minutes), mostly at the same SRAM pin edges, and was stopped
for time, so the ECO has no result and no sign-off.

Project checks
--------------

- ``make rc-correlation``: per-layer R and C now within 4.2% of OpenRCX on
  M2 to M5 (PASS, the fitted table of run carrier-route-3 in the flow).
  The overall capacitance estimate is still off: placement -11.7%, global
  route +12.6% (limit 5%), FAIL.
- ``make slack-correlation SLACK_LEVELS=carrier``: after the tree -40.0 ps
  against sign-off's -29.3 ps (-10.7 ps), after global route -38.8 ps
  (-9.5 ps), PASS. Both stage estimates are now pessimistic.
- ``make slvt-share-carrier SLVT_CARRIER_STAGE=final``: 19.6%, PASS.

- ``SCAN_DB=.../6_final.odb scripts/scan_shift_sim``: all eight chains of
  the routed netlist shift correctly (880 and 881 flops), SCAN PASS.
- The partition's views were written from this layout (``make
  carrier-abstract``), and the top floorplans on them to a die of
  553.392 x 368.820 um.

Not run on this layout: flat timing, since the top has no routed layout.
