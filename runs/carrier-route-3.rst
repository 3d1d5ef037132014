carrier-route-3: the partition routed, finished and judged by sign-off
=====================================================================

The partition from synthesis to GDS with the scripts of commit ebd9978
(scan chains stitched by clock leaf after the tree, bands split by cell
area) and the fill list of commit fd572ed, four threads, then
``make signoff-carrier`` on the finished layout. The fill step of the route
stage first stopped on the LVT-only fill list (``DPL-0050``, no fillers
found for RVTN); the fill, route-result and finishing steps were run again
with the corrected list, without another detailed route.

.. image:: images/carrier-route-3.png
   :width: 450

Flow
----

The tree stage needed far fewer buffers than in carrier-route-2, and the
bands stayed below 90% utilization except along the north edge, where
the port flops are packed under their pins.

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-route-2
     - carrier-route-3
   * - balancing buffers, latest leaf (slow)
     - 3,154, 504 ps
     - 1,864, 464 ps
   * - fast-corner SI hold misses before repair
     - 2,150
     - 169
   * - hold buffers after the tree
     - 7,902
     - 2,334
   * - 5 um bins at 90% utilization or more after global route
     - 72
     - 16
   * - global-route overflow after repair
     - 0
     - 0
   * - setup / hold WNS at global-route parasitics (ps)
     - -48.0 / -12.2
     - -46.5 / -33.4
   * - detailed-route violations, iterations 0 to 7
     - 26,831, 10,429, 10,169, 5,436, 4,027, 3,342, 3,010, stopped
     - 16,214, 2,982, 2,634, 277, 26, 1, 1, 0

Detailed routing took 45.7 minutes and ended without violations. The
flow's own final report, on its OpenRCX extraction, gave setup WNS -56.6 ps
(TNS -2,563 ps, ``enc_out_tready`` to ``enc_out_tdata``) and hold WNS
-5.7 ps at the fast corner.

Sign-off
--------

``signoff run signoff/dlfb_carrier.toml`` took 21 minutes and ended in
SIGNOFF FAIL. Passed: lock, design, bench, coverage (97.8% of lines, 94.7%
of branches), size, equiv, rtl, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, goals. Antenna is not applicable (the kit has no antenna
rules).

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
     - -0.134
     - -0.037
     - +0.018
     - +0.006
     - +0.002
     - -0.003
   * - shift
     - +8.596
     - +8.693
     - +8.748
     - +0.006
     - +0.002
     - -0.003
   * - capture
     - +8.596
     - +8.693
     - +8.748
     - +0.006
     - +0.002
     - -0.003

At SS in the functional mode 110 of 14,676 endpoints miss setup, by
3.25 ns in all::

     62 enc_out_tready -> enc_out_tdata
     26 u_ingress/read_ptr -> u_packer
      8 scan_in -> pkt_data_q (first flop of a chain, SI)
      5 enc_out_tready -> enc_out_tuser
      4 u_ilv_mem/rd_bank_d2 -> u_ilv_rd
      5 pkt_user, pkt_data, frame_start, enc_out_tready -> port flops

The encoder output's ``tready`` enables about 70 flops through the
``out_load`` term in one cycle, and the ingress read pointer selects 533
bits. Both need an RTL change (a registered ready with a skid entry, and a
copied read pointer). The scan inputs carry up to six hold buffers that the
flow's mode added, where the shift multicycle relaxed their setup; the
functional mode times them in one cycle. 47 endpoints miss hold at FF by
50 ps in all (worst -3.1 ps, ``pkt_user_q`` to ``u_ingress``).

Other failures:

- electrical: 157 pins over the slew limit at SS, 1.27 ns worst, all on the
  ``test_mode`` net to the clock gates' SE pins. The flow's mode holds
  ``test_mode`` by case analysis, so design repair never buffers it.
- clocks: one port register (``skid_data[3]``) 106 ps early at SS against
  the 50 ps allowed, and 25 clock pins over 60 ps of slew at TT (74.6 ps).
- structure: 24 unread inputs, ``cfg_wdata[31:8]``. The partition's only
  writable register is eight bits wide.
- gatesim: the workload fails on the synthesized and the final netlist from
  random and all-ones starts. In cycle 2, while ``rst_n`` is low, the
  credit outputs pulse before the partition's reset pipeline has cleared
  the flops behind them, and the bench counts those credits.
- mutants: 13 of 20 control mutants caught in this configuration (65%,
  at least 70%); the full set passed (86.7%).
- record: ``runs/signoff.csv`` had no row yet. A second full run with
  ``--record`` wrote it, with the same results.

Figures from the same run: die 127.9 x 162.5 um, utilization 55.5%, 7,029
registers, 291,506 um of wire (M2 65,101, M3 122,858, M4 67,925, M5 35,622),
clock latency 395 ps and skew 162 ps at SS, power 57.6 mW (46.6 mW of it
the SRAMs' estimate), static IR drop 0.47% on VDD and 0.42% on VSS
(partition budget 0.5%), DRC clean apart from 16,537 markers in 12 rules
that stock blocks break too, LVS clean against the LEF pins of the SRAMs.

RC against OpenRCX
------------------

``make rc-correlation`` ran on this layout for the first time::

    data        48110.3      42500.9   -11.7%      52344.7    +8.8%
    clock        3029.8       2875.2    -5.1%       3940.0   +30.0%
    all         51140.2      45376.1   -11.3%      56284.6   +10.1%
    M2  R +45.1%  C -2.0%   M3  R +14.2%  C -1.8%
    M4  R  +7.4%  C -10.8%  M5  R  +2.2%  C +7.9%

Placement estimates 11.3% less capacitance than extraction and global
route 10.1% more (limit 5%), and the layer table's R is 45% high on M2.
The fitted table is written to ``build/correlation/layer_rc.tcl``, but the
flow does not read it yet.

Stage slack against sign-off
----------------------------

``make slack-correlation SLACK_LEVELS=carrier`` against this sign-off run::

    slack_correlation: dlfb_carrier cts worst setup   -110.3 ps, sign-off   -133.8 ps, difference   +23.5 ps, at most 25  PASS
    slack_correlation: dlfb_carrier grt worst setup   -130.1 ps, sign-off   -133.8 ps, difference    +3.7 ps, at most 25  PASS

The flow's setup margins after the tree and after global route are set
from these figures to 25 and 5 ps (they were 10 ps at both in this run).

Timing ECO
----------

The first run of the ECO stage (``make carrier-eco``) repaired hold with
240 buffers and left setup at -56.3 ps on the flow's extraction, but
detailed placement moved neighbours of the new cells, so 3,001 nets lost
their wires, and the router stopped on a pin without access points
(``DRT-1231``, ``u_ilv_rd/g_queue[7].next_reg[8]/SE``, a net that the ECO
had not touched). The second run held unchanged cells during
legalization, which left 770 nets to route, but the router stopped on the
same pin. The stage then removed every signal wire and routed again from
the guides, and converged far more slowly than the first route (19,344,
5,775 and 5,042 violations after iterations 0 to 2, against 16,214, 2,982
and 2,634). It was stopped there at the end of the session. The next
attempt should find why that pin loses its access (the hold buffers placed
beside it are the likely cause) before routing again.

Not produced: a sign-off run of an ECO result, the flat timing of both
levels.
