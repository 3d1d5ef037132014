Focsani-DLFB integration
========================

Focsani-DLFB (``dlfb_top``) is a hard block that builds the downlink frames
of eight carriers. It contains eight copies of the carrier partition
``dlfb_carrier`` under a top of shared logic. You connect it to the packet
engine and the scheduler on its north edge, to eight LDPC encoders and the
eight symbol paths on its south edge, and to the receive path's burst bus,
which crosses it from west to east. Each carrier has one mapper lane
(``LANES`` = 1), so it sends one symbol a cycle, 12-bit I and Q, at 1 GBd.
This note says what your chip must do around the block. The ports and
registers are specified in the interface specification (Focsani-DLFB
interface). The outline, floorplan, budgets and power are in the
specification (Focsani-DLFB specification), and the measured figures of
each layout are in its run record in ``runs/``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - what you must provide or may expect
   * - ``clk``
     - input port
     - 1.0 GHz
     - the core clock. It must run during ``rst_n``.
   * - ``axil_clk``
     - inside the block, ``clk`` divided by 2
     - 500 MHz
     - clocks the AXI4-Lite slave. It is defined on the buffer after the
       divider flop (``u_clkdiv/u_div_buf/Y``) and exists in the ``func``
       mode only.
   * - ``axil_aclk``
     - output port, ``axil_clk`` forwarded
     - 500 MHz
     - rising edges on rising edges of ``clk``. Clock your AXI4-Lite master
       or interconnect port from it. It stops low during a core reset and
       equals ``clk`` while ``test_mode`` is 1.
   * - ``rx_clk``
     - input port
     - 800 MHz
     - the receive path's own clock, asynchronous to ``clk``. It must run
       during ``rx_rst_n``.

``axil_clk`` and ``clk`` are timed together, and a path between them gets
one ``clk`` period. No logic joins the ``rx_clk`` domain to the others. In
the ``shift`` and ``capture`` modes ``clk`` and ``rx_clk`` run at 100 MHz,
and ``axil_aclk`` is ``clk`` forwarded.

Port budgets
------------

Each budget below is the largest delay outside the block, in every mode,
with a minimum of 0. It counts from the mean clock arrival at the block's
registers, except on the AXI4-Lite ports, which count from ``axil_aclk`` at
its pin. The hand-off SDC names a reference register for the mean
(``-reference_pin``). Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
carry 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (1 ns period)
     - ``shift``, ``capture`` (10 ns period)
   * - ``pkt_*``, in and out
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``grant_*``, in and out, ``frame_strobe``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``enc_out<k>_*``, in and out
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``enc_in<k>_*``, in and out
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``sym<k>_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``axil_*`` but ``axil_aclk``
     - ``axil_aclk``
     - 1.0 ns
     - 1.0 ns, ``axil_aclk`` following ``clk``
   * - ``rx_in_*``, ``rx_out_*``
     - ``rx_clk``
     - 550 ps
     - 550 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``rx_clk``
     - 500 ps
     - 500 ps

``rst_n`` and ``rx_rst_n`` are asynchronous at the pins. The block allows
each one period of its clock (1,000 ps and 1,250 ps) from the pin to the
first synchronizer stage, and has no hold requirement on them.

The partition's own budgets, which the top's links meet, are in the
specification, section Timing plan.

Resets
------

Every reset input is synchronized inside the block and acts synchronously,
so its clock must run for the whole reset. What each reset does alone is
given in the interface specification, section Clocks and resets, with these
minimum lengths.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 8 ``clk`` cycles
   * - ``axil_aresetn``
     - 4 ``axil_aclk`` cycles, counted while ``axil_aclk`` runs
   * - ``rx_rst_n``
     - 4 ``rx_clk`` cycles

Around a core reset your chip must do the following.

- Reset the eight encoders with ``rst_n``. An encoder cannot tell a core
  reset from ordinary back-pressure at its ports, and an encoder that is not
  reset offers the rest of an old codeword, which the carrier would pair
  with the wrong region. Each encoder drops every word that it took up to
  the edge that ends cycle 5 after ``rst_n`` falls, and must be empty when
  ``enc_in<k>_tready`` rises again, in cycle 6 after ``rst_n`` rises.
- Let the packet engine reload ``PKT_CREDITS`` (2) credits for each carrier,
  and the scheduler ``REGION_CREDITS`` (4) region credits for each carrier,
  once in a cycle from cycle 6 after ``rst_n`` falls, while ``pkt_tready``
  and ``grant_tready`` are still low. Credit pulses can come until cycle 5,
  the first cycle in which the readies are low, and the reload must replace
  what they counted. No pulse comes from cycle 6 until the readies rise, in
  cycle 5 after ``rst_n`` rises.
- Start every carrier's packets afresh at a packet boundary, and start a new
  frame plan, because the carriers' buffers, regions and boundaries are
  cleared.
- Write ``FRAME_LEN[k]`` again, and ``PAD_TIMEOUT`` if you had changed it,
  because the core reset restores every register to its reset value.
  ``FRAME_LEN`` resets to 0, so every grant is rejected until it is written.

Reset your AXI4-Lite master with ``axil_aresetn``, since an access in flight
there is abandoned without a response. ``axil_aclk`` does not run during a
core reset, so an ``axil_aresetn`` pulse that lies inside a core reset is not
seen, and the slave counts only the running ``axil_aclk`` edges of a pulse
that overlaps the stop. When you reset both domains, keep ``axil_aresetn``
asserted for its minimum length after ``axil_aclk`` has started again. The
first access after a core reset has its handshake at the edge that ends
cycle 9 after ``rst_n`` rises, at the earliest.

Packet engine
-------------

Your packet engine sends each carrier's packets on the shared 512-bit stream
and must keep these rules.

- Send carrier ``k`` a beat only against a credit, and count one credit back
  for each pulse of ``pkt_credit[k]``. Beats of different carriers may be
  interleaved freely, but never hold one carrier's beat back for another's
  credit. A beat without a credit is dropped and counted.
- Put the region tag of the scheduler's grant in ``pkt_tuser`` on every beat
  of the packet, with the length in bytes. Packets whose region has ended or
  was rejected are discarded and counted, and a packet with a later tag
  closes the current region.
- Make the length in ``pkt_tuser`` equal to the packet's bytes up to
  ``pkt_tlast``, and keep ``pkt_tdest`` through a packet. The carrier takes
  as many beats as the length needs, so a wrong length, or a beat dropped
  for want of a credit, puts it out of step with the packet stream until a
  core reset.
- Inside a packet, send the carrier's next beat within ``PAD_TIMEOUT``
  cycles of the credit that allows it. A longer gap stalls the carrier.
- Answer a credit in the cycle after you see it. A carrier can then take one
  beat every 4 cycles, more than its packer uses. Deliver each region's
  bytes at least as fast as its symbols consume them. A one-beat packet of
  L bytes fills L + 2 bytes of its region at most every 4 cycles, and a
  4096-QAM region at rate 9/10 takes 1.35 bytes a cycle at one lane, so
  single-beat packets shorter than 4 bytes cannot keep such a region fed. A
  region that falls behind leaves its frame without data, which the carrier
  counts in ``MISSED``.

Scheduler
---------

Your scheduler sends one grant per region on ``grant_*`` and must keep these
rules. A grant without a credit, out of block order or beyond the frame is
rejected and counted in ``REJECTED[k]``, with the reason in
``REJECT_INFO``.

- Spend one region credit per grant, and count one back for each pulse of
  ``grant_credit[k]``. ``grant_tready`` is low only in reset, so a carrier
  never holds up the grants of another.
- Number the regions of each carrier modulo 16, rejected grants included,
  and give the engine the same tag for the region's packets.
- Keep the block-order rule: a normal block must not follow a short one
  whose C x ``LANES`` is above 12. With one lane C is at most 12, so the
  rule rejects no order.
- Keep each frame within ``FRAME_LEN[k]`` symbols and mark its last region.
  A rejected grant loses its ``last`` flag too, so the frame then runs on
  into the next accepted grants. Watch ``REJECTED[k]`` and close such a
  frame with a region that fits.
- Give each frame a strobe period of at least its symbols plus 16 cycles,
  and send the grants of its first block at least 3,000 cycles before its
  strobe.

The first symbol of a frame leaves every carrier in the same cycle,
``SOF_LATENCY`` (8) cycles after the strobe. The symbol ports have no ready,
so your symbol path must take one symbol in every cycle of a frame.

Encoders
--------

Each carrier sends payload words to its encoder on ``enc_out<k>_*`` and takes
coded words back on ``enc_in<k>_*``, in the formats of the interface
specification, sections Packing and Interleaving and mapping. The carrier
never has more than 3 codewords inside the encoder. Your encoder must return
the codewords in the order that it took them, each as ceil(N / 64) words
with ``tlast`` on the last.

The 3,000 cycles between a frame's first grants and its strobe assume that
your encoder keeps pace with the carrier. Once a half is free, the carrier
can write one coded word a cycle, and the shortest read of the block ahead
is 1,350 cycles (a short 4096-QAM block at one lane). Your encoder must
therefore deliver a normal codeword's 1,013 words with fewer than about 300
cycles of gaps in all, and return a frame's first codeword in time for its
strobe. A slower encoder can leave a frame without data, which the carrier
counts in ``MISSED``.

Pass-through bus
----------------

The receive path's burst bus enters on the west edge (``rx_in_*``, with
``rx_clk`` and ``rx_rst_n``) and leaves on the east edge (``rx_out_*``)
exactly 3 ``rx_clk`` cycles later. Its three register stages sit in the
block's mid channel. No logic joins it to the rest of the block. Your chip
must allow 550 ps outside the block on each side, and place the bus owner's
registers so that the block's west and east pins are reached within that.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - 1 during shift, 0 in capture and in functional operation
   * - ``test_mode``
     - 1
     - 1 in shift and capture, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 10, 10
     - chains 0 to 7 on ``clk``, chains 8 and 9 on ``rx_clk``

Shift runs at 100 MHz on ``clk`` and ``rx_clk``. While ``test_mode`` is 1,
every clock gate is open and the AXI4-Lite logic runs on ``clk``, so it is
shifted with the ``clk`` chains and ``axil_aclk`` follows ``clk``. Chain
``i`` of the top (0 to 7) runs through chain ``i`` of every partition, in
carrier order, and through a share of the top's own ``clk`` flops. Chains 8
and 9 hold the pass-through stages. No chain mixes
``clk`` and ``rx_clk``. In shift, ``clk`` reaches the top's flops on three
branches (the core tree, the divider's flop and the AXI4-Lite flops behind
the clock select), and a chain that passes from one branch to another does
so through a lock-up latch (``DHLx1``, named ``scan_lockup_*``), four in all
in run top-shift-hold-2. The latch behind the divider's flop is a
``DLLx1`` on the divider's own clock, open while the clock is low. The partitions' chains have none. The chains
invert, because the scan flops have only a QN output, so your patterns must
allow for the inversion of each flop along a chain. The scan ports have
500 ps outside the block on each side, chains 0 to 7 on ``clk`` and 8 and 9
on ``rx_clk``.

The chain lengths follow the netlist, so take them from the hand-off
netlist. In the two-lane layouts of runs carrier-route-4 and top-route-2 a
partition chain held 880 or 881 flops, a top chain 0 to 7 held 7,414 or
7,422 and chains 8 and 9 held 772 each. The one-lane chains have not been
counted on a finished layout. ``make scan-sim-top`` traces and shifts every
chain of the finished top.

Physical integration
--------------------

The block's outline, the routing layers and the power grid are given in the
specification, sections Floorplan, Routing layers and Power. The LEF
(``dlfb_top.lef``) gives the outline and every pin, and the partition's LEF
gives its own. At one lane the top is 552.528 x 368.280 um and a partition
126.576 x 160.380 um (runs top-grt-6 and carrier-place-3).

.. list-table:: Pins by edge, ``LANES`` = 1 (run top-grt-6)
   :header-rows: 1

   * - edge
     - groups
     - pins
     - layer
   * - north
     - ``pkt_*``, ``grant_*``, ``axil_*``, ``frame_strobe``, ``clk``,
       ``rst_n``, ``scan_*``, ``test_mode``
     - 823
     - M5
   * - south
     - the carrier groups ``enc_out<k>_*``, ``enc_in<k>_*`` and
       ``sym<k>_*``, carriers 0 to 7 from west to east
     - 1,320
     - M5
   * - west
     - ``rx_clk``, ``rx_rst_n``, ``rx_in_*``, centred on the mid channel
     - 516
     - M4
   * - east
     - ``rx_out_*``, centred on the mid channel
     - 514
     - M4

The block routes signals on M1 to M7 and its power mesh on M8 and M9. A
partition owns M1 to M5 under its outline, with M1 and M2 rails, M5 straps
(0.12 um wide, 2.7 um apart) that are its supply pins, and a
macro grid to the SRAMs' M4 supply pins. The top's M8 straps run in VDD and
VSS pairs on the partitions' current lines and reach every partition strap
through via arrays on M6 and M7. Its M9 straps, 2.4 um wide with 1.6 um
between them every 8 um over the whole die, are the block's supply pins.
Feed them at the bump positions that ``flow/top/bumps.tcl`` writes: 16 um
pads in rows along the partitions' current lines, each rail's bumps at most
40 um apart and VDD and VSS alternating every 20 um along a row. The top's
sign-off configuration names those positions as its feed points, five
along every M9 strap under each pad. The block's share of the static drop
is 3% per rail, 2.5% in the top's grid and 0.5% in each partition.

.. list-table:: Power and current at TT (0.70 V) on the bench's workload
   :header-rows: 1

   * - part
     - power
     - current
     - run
   * - a partition, one lane
     - 55.9 mW
     - 79.9 mA
     - carrier-route-5
   * - a partition, two lanes
     - 57.8 mW
     - 82.6 mA
     - carrier-route-4
   * - the block with its eight partitions, two lanes
     - 473.0 mW
     - 676 mA
     - top-route-2

The block's figure at one lane has not been measured. The eight partitions
draw 98% of the block's power (run top-route-2), so plan the supply for
eight times a partition's current and about 11 mW for the top's own logic.

Hand-off views
--------------

``make handoff`` builds the views from the final databases (the stages
``carrier-final``, ``top-final`` and ``carrier-abstract``) into
``build/handoff/``, one folder a level, and lists every file with its
checksum, the stage that made it and that stage's commit in
``build/handoff/manifest.txt``. A commit marked ``-dirty`` was built from a
checkout with changes, and ``unrecorded`` marks a stage that ran before
commits were noted. ``make handoff HANDOFF_FROM=FOLDER`` takes the views
of an existing build folder without running its stages. The views are
built, never committed.

.. list-table::
   :header-rows: 1

   * - file in ``dlfb_top/`` and ``dlfb_carrier/``
     - use it for
   * - ``NAME.gds``
     - merging the layout into your chip. The top's GDS contains the
       partitions' layout. The SRAM cell ``fakeram_256x64`` is empty,
       because the kit's SRAM has no layout.
   * - ``NAME.lef``
     - floorplanning and routing your chip around the block
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing the block as a cell in your chip's STA at SS, TT and FF
   * - ``NAME.v``
     - the final netlist with scan, for your chip's netlist, gate-level
       simulation and equivalence. The top's netlist instantiates
       ``dlfb_carrier``, whose netlist is in ``dlfb_carrier/``.
   * - ``NAME.spef``
     - timing the block flat with its netlist. The kit has one extraction
       rule set, so the one SPEF serves SS, TT and FF.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``
     - timing the block's netlist in each mode, and deriving your own port
       constraints. They are written on the layout that is handed off, so
       each port budget counts from that layout's clock arrivals.

``dlfb_carrier.lef`` and ``dlfb_carrier_*.lib`` are the partition abstract
with which the top was built. ``baseline/`` holds the technology set-up's
products for the chip's next blocks, as described in the flow baseline
(Focsani-DLFB flow baseline).

Conditions of the Liberty and the abstract
------------------------------------------

Both levels' Liberty views are written by ``write_timing_model`` from the
final layout with its routed SPEF, in one session a corner, because with
several corners loaded every view took the slow corner's clock-to-output.
The partition's views (``flow/top/carrier_abstract.tcl``) and the top's
(``flow/handoff/top_views.tcl``) differ in input slew and variation.

.. list-table::
   :header-rows: 1

   * - condition
     - value
   * - corners
     - ``slow``: the kit's SS cells, 0.63 V, 100 C. ``typical``: TT, 0.70 V,
       25 C. ``fast``: FF, 0.77 V, 0 C. The SRAM's typical view is used at
       every corner.
   * - mode
     - the flow's own: ``test_mode`` at 0 and ``scan_en`` free, so the
       views hold both the functional and the shift paths. They serve the
       ``func`` mode. In ``shift`` and ``capture`` the top's AXI4-Lite flops
       run on ``clk``, which the top's views do not show.
   * - clocks
     - propagated, with the clock tree's insertion inside each arc
       (``min_clock_tree_path`` and ``max_clock_tree_path``), and no source
       latency
   * - input slew
     - The driving cells of the SDC are left out, because
       ``write_timing_model`` would count the clock port's driver into
       every arc. The partition's setup and hold checks are tables over the
       data pin's transition, 5 to 2,560 ps, and its data inputs are timed
       from the clock's edge without the port budgets. The top's checks are
       single values at an ideal (0 ps) edge.
   * - output load
     - tables of each output's delay over the load (1.44 to 92.16 fF, and
       up to 737 fF at some of the top's outputs), so no single load is
       built in
   * - variation
     - ``write_timing_model`` leaves the SDC's derates (5% on cells and
       nets, 10% on the SRAM) out. The partition's view adds to each check
       the slack that the derates take from it, so its checks hold the
       variation and its clock-to-output arcs do not. The top's view holds
       none, so time it with your own derates.
   * - parasitics
     - the final stage's extraction by OpenRCX with the kit's rules. A
       partition view written from an earlier stage takes that stage's
       parasitics, and the top's runs top-grt-6 to top-grt-14 used views
       from the one-lane partition's global route, which are estimates.

The partition's LEF covers its whole outline with obstructions on M1 to M5,
which the partition owns, and has its pins and its supplies on M5. The
top's LEF covers its whole outline with obstructions on M1 to M9 and has its
supplies on M9.

Checks of the views
-------------------

``make handoff`` reads every view back as a user would, with
``scripts/check_handoff``: the netlist and SPEF with each mode's SDC in
OpenSTA, the LEF and every corner's Liberty in OpenROAD against each other
and against the netlist's ports, the netlist's hierarchy in Yosys, and the
GDS in KLayout against the LEF's outline. It fails on an error, on a warning
about a missing object, on a driver with loads that the SPEF leaves
unannotated, on an unconstrained endpoint, and on any pin that one view has
and another lacks. ``make handoff-check`` repeats the check alone, and
``make handoff-fault`` cuts the partition's SPEF at half its lines and must
see the check reject it.

The shift and capture SDCs leave ``test_mode`` without case analysis. In
OpenSTA a clock gate whose SE is held at 1 passes no clock edge, so with
``test_mode`` at 1 the registers behind the clock gates (about 6,000
endpoints of a partition) are untimed. Free, ``test_mode`` lets them be
timed and adds the paths that it would otherwise remove, which only adds
checks.

The port budgets in the SDCs count from the register nearest the mean clock
arrival at SS. Sign-off picks that register at each corner on its own, so
at TT and FF a budget can differ from sign-off's by that register's offset
from the corner's mean, which the check does not measure.

Open items
----------

The design is not signed off. Every miss stands in ``signoff/pending`` with
its figure and run. Those that bear on integration are these.

- The one-lane partition has been routed and judged by sign-off (run
  carrier-route-5). It passes routing, LVS, DRC and clocks, and misses
  setup by 8.5 ps at SS on port paths, hold by 7.6 ps at FF and slew on 68
  data pins at SS. Its grid and IR checks could not run, because the scan
  control tree buffers had no supply connection, which the final stage now
  makes. The timing ECO reaches +10.0 ps setup and +4.0 ps hold before its
  reroute, which has not converged (run carrier-eco-2).
- The one-lane top has been taken to global route only, on views written
  from the partition's global route: 108 overflow on M6, setup -136.1 ps and
  hold -57.1 ps at SS, all estimates (run top-grt-14). Its views, netlist,
  GDS and chain lengths are therefore not yet built. The hand-off views
  that exist are those of the two-lane layouts (runs carrier-route-4 and
  top-route-2), which miss setup (-318.0 ps at SS), hold (-418.6 ps in
  ``func``, -882.2 ps in ``shift`` and ``capture``), routing, LVS, DRC and
  static IR drop (6.8% against the top's 2.5% share).
- The estimates of total wire capacitance miss the 5% limit, and the top's
  tree stage misses the 25 ps slack correlation on the two-lane layout
  (Focsani-DLFB flow baseline, sections Layer RC table and Stage margins).
- ``enc_in<k>_tready`` can still be high in cycle 5 after ``rst_n``
  falls, when the partition is already in reset, so a coded word given at
  that edge is lost (design review, row R23). It is not changed in the RTL
  of the second freeze, and resetting the encoders with ``rst_n`` covers
  it.
