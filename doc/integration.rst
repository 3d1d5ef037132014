Focsani-DLFB integration
========================

Focsani-DLFB (``dlfb_top``) is a hard block of about 552 x 368 um that
builds the downlink frames of eight carriers. It contains eight copies of
the carrier partition ``dlfb_carrier`` under a top of shared logic. You
connect it to the packet engine and the scheduler on its north edge, to
eight LDPC encoders and the eight symbol paths on its south edge, and to the
receive path's burst bus, which crosses it from west to east. This note says
what your chip must do around the block. The ports and registers are
specified in the interface specification (Focsani-DLFB interface), and the
floorplan, budgets and power in the specification (Focsani-DLFB
specification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - frequency
     - what you must provide or may expect
   * - ``clk``
     - in
     - 1.0 GHz
     - the core clock. It must run during ``rst_n``.
   * - ``axil_aclk``
     - out
     - 500 MHz
     - ``clk`` divided by 2, with rising edges on rising edges of ``clk``.
       Clock your AXI4-Lite master or interconnect port from it. It stops
       low during a core reset and equals ``clk`` while ``test_mode`` is 1.
   * - ``rx_clk``
     - in
     - 800 MHz
     - the receive path's own clock, asynchronous to ``clk``. It must run
       during ``rx_rst_n``.

The AXI4-Lite port delays are counted from ``axil_aclk`` at its pin. Every
other budget counts from the mean clock arrival at the block's registers. The
budgets, drivers and loads are given in the specification, section Timing
plan.

Resets
------

Every reset input is synchronized inside the block and acts synchronously,
so its clock must run for the whole reset. The minimum lengths and what each
reset does alone are given in the interface specification, section Clocks
and resets. Around a core reset your chip must do the following.

- Reset the eight encoders with ``rst_n``. An encoder cannot tell a core
  reset from ordinary back-pressure at its ports, and an encoder that is not
  reset offers the rest of an old codeword, which the carrier would pair
  with the wrong region.
- Let the packet engine reload ``PKT_CREDITS`` (2) credits for each carrier
  while ``pkt_tready`` is low, and the scheduler ``REGION_CREDITS`` (4)
  region credits for each carrier while ``grant_tready`` is low. Both are
  low only while the core domain is in reset. Alternatively reset both with
  ``rst_n``.
- Start every carrier's packets afresh at a packet boundary, and start a new
  frame plan, because the carriers' buffers, regions and boundaries are
  cleared.
- Write ``FRAME_LEN[k]`` again, and ``PAD_TIMEOUT`` if you had changed it,
  because the core reset restores every register to its reset value.
  ``FRAME_LEN`` resets to 0, so every grant is rejected until it is written.

Reset your AXI4-Lite master with ``axil_aresetn``, since an access in flight
there is abandoned without a response. ``axil_aclk`` does not run during a
core reset, so an ``axil_aresetn`` pulse that lies inside a core reset is not
seen. When you reset both domains, keep ``axil_aresetn`` asserted for its
minimum length after ``axil_aclk`` has started again.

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
- Inside a packet, send the carrier's next beat within ``PAD_TIMEOUT``
  cycles of the credit that allows it. A longer gap stalls the carrier.
- Answer a credit in the cycle after you see it. A carrier can then take one
  beat every 6 cycles, more than its packer uses. Deliver each region's
  bytes at least as fast as its symbols consume them. Single-beat packets
  shorter than 15 bytes (23 at three lanes) cannot do that for a 4096-QAM
  region at rate 9/10, because each takes a whole beat and a credit. A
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
- Keep the block-order rule. A normal block must not follow a short one
  whose C x ``LANES`` is above 12, which at two lanes means above 6 bits per
  symbol.
- Keep each frame within ``FRAME_LEN[k]`` symbols and mark its last region.
  A rejected grant loses its ``last`` flag too, so the frame then runs on
  into the next accepted grants. Watch ``REJECTED[k]`` and close such a
  frame with a region that fits.
- Give each frame a strobe period of at least its symbols divided by
  ``LANES`` plus 16 cycles, and send the grants of its first block at least
  3,000 cycles before its strobe.

The first symbol of a frame leaves every carrier in the same cycle,
``SOF_LATENCY`` (8) cycles after the strobe. The symbol ports have no ready,
so your symbol path must take ``LANES`` symbols in every cycle of a frame.

Encoders
--------

Each carrier sends payload words to its encoder on ``enc_out<k>_*`` and takes
coded words back on ``enc_in<k>_*``, in the formats of the interface
specification, sections Packing and Interleaving and mapping. The carrier
never has more than 3 codewords inside the encoder. Your encoder must return
the codewords in the order that it took them, each as ceil(N / 64) words
with ``tlast`` on the last.

The block-order rule and the 3,000 cycles between a frame's first grants and
its strobe assume that your encoder keeps pace with the carrier. Once a half
is free, the carrier can write one coded word a cycle, and at the tightest
case that the rule allows, the block ahead is read in 1,350 cycles. Your
encoder must therefore deliver a normal codeword's 1,013 words with fewer
than about 300 cycles of gaps in all, and return a frame's first codeword in
time for its strobe. A slower encoder can leave a frame without data, which
the carrier counts in ``MISSED``.

Pass-through bus
----------------

The receive path's burst bus enters on the west edge (``rx_in_*``, with
``rx_clk`` and ``rx_rst_n``) and leaves on the east edge (``rx_out_*``)
exactly 3 ``rx_clk`` cycles later. Its three register stages sit in the
block's mid channel, and its wires run on M6. No logic joins it to the rest
of the block. Your chip must allow 550 ps outside the block on each side, and
place the bus owner's registers so that the block's west and east pins are
reached within that.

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
shifted with the ``clk`` chains and ``axil_aclk`` follows ``clk``. The chains
invert, because the scan flops have only a QN output, so your patterns must
allow for the inversion of each flop along a chain. Hold is closed in the
``shift`` and ``capture`` modes at the slow and fast corners.

Physical integration
--------------------

The outline, the pins by edge, the routing layers and the power grid are
given in the specification, sections Floorplan, Routing layers and Power.
The block routes signals on M1 to M7 and its power mesh on M8 and M9. You
feed its mesh at its bump positions, each rail's bumps at most 40 um apart,
which are named as feed points in the top's sign-off configuration. Its
share of the static drop is 3% per rail from the bumps to the cells, and
the block draws about 350 mW.

Hand-off views
--------------

The views below are built from a clean checkout by the Makefile, at both
levels unless stated.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed layout of the top with the partitions, and of the
       partition alone
   * - LEF
     - the abstract of the top for your floorplan, and of the partition
   * - Liberty
     - timing views at the SS, TT and FF corners, each written in a session
       with one corner loaded and from an SDC without a driving cell, so
       that the fast view keeps the fast clock-to-output
   * - netlist
     - the final Verilog netlists, with scan
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints of the ``func``, ``shift`` and ``capture`` modes
   * - partition abstract
     - the LEF and Liberty views of ``dlfb_carrier`` with which the top was
       built
   * - technology set-up
     - the script that builds the flow's platform files from the installed
       ASAP7 kit at build time, tightening only, and what it builds
   * - cell lists
     - don't-use, clock, hold-fix, tie, tap and filler lists
   * - layer RC table
     - per-layer R and C for placement and clock tree estimates, fitted
       against OpenRCX on the routed partition and used unchanged at the top
   * - stage margins
     - the setup margin of each flow stage with its derivation, as in the
       specification, section Stage margins
