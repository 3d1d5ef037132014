Focsani-DLFB design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, clocks, power and the design's own hazards. Each row below is a case
that failed on the plan as first written, with the fix that the
specification now carries and the test or run that must show that it holds.
R10 to R15 came from a second pass over the plan, L1 to L5 from the first
full layout, R16 to R22 from a review of the plan as changed after
it, R24 to R32 from a review of the one-lane plan against runs
carrier-grt-3, carrier-grt-4, top-grt-6 and top-grt-7, R33 to R35 from
the first routed one-lane partition, R36 from a reading of the
interface specification alone against the RTL, R37 to R43 from the
top's detailed routes and their sign-off, R44 and R45 from the top's
ECO, and R46 to R49 from a reading of the AXI4-Lite slave and the
hand-off against the interface specification and the AXI protocol, and R50 to
R53 from the top's ECO on the layout with the new slave (run top-route-7),
and R54 and R55 from the sign-off of that ECO's layout (run top-eco-4). The bench runs are those of the top-level testbench, named by
their ``+test`` argument. The status of each row follows the runs. The block
has one mapper lane (``LANES`` = 1), so rows found at two lanes say how the
bench covers them at one.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 18 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Eight carriers at 4096-QAM rate 9/10 need 21.6 payload bits a cycle
       each. If the shared packet stream waits on one carrier's ready, a
       24-beat packet to a slow carrier holds every carrier at that
       carrier's drain rate for about 460 cycles, and the stream delivers 26
       of the 173 bits a cycle that the carriers need.
     - serious
     - Two packet credits per carrier, returned on ``pkt_credit``. The engine
       interleaves beats by ``tdest`` and sends only against a credit, and
       ``pkt_tready`` is low only in reset. A beat without a credit is
       dropped and counted in ``NO_CREDIT[k]``.
     - workload (one carrier at QPSK rate 1/4, seven at 4096-QAM, each at its
       full symbol rate), errors (a beat without a credit)
     - passes (bench-3)
   * - R2
     - A link registered at both ends keeps delivering for two cycles after
       the partition's two-beat buffer fills. While one carrier's
       ``enc_out_tready`` is low, up to three beats arrive with no entry
       free and are lost.
     - serious
     - The ``pkt_*`` and ``rgn_*`` links to the partitions run on credits,
       and ``cfg_*`` has one access outstanding.
     - stalls (``enc_out_tready`` held low in mid-packet, every beat checked)
     - passes (bench-3)
   * - R3
     - At two lanes a short 4096-QAM block is read in 675 cycles, but the
       normal block after it needs 1,020 writes, so the mapper has no data
       for about 345 cycles inside a frame.
     - serious
     - A normal block after a short one with C x ``LANES`` above 12 is
       rejected (reason 4) and counted, and the rule is stated for the
       scheduler. At one lane no short block is above 12, so the rule
       rejects nothing, and its tightest case is a short 4096-QAM block read
       in 1,350 cycles.
     - errors (reason 4 expected as C x ``LANES`` gives it: at one lane a
       normal block after a short 4096-QAM block, and one after a short
       256-QAM block of the frame before, are accepted and read, and a short
       grant rejected for its fields leaves the rule as it was), workload
       (frames of a short 4096-QAM block then a normal one, the tightest
       order, with encoder stalls on the even carriers and no idle symbol)
     - passes (bench-3)
   * - R4
     - The last word of a short 4096-QAM column holds 6 rows, 3 cycles at two
       lanes, while the next block's first words of 12 columns need 12 reads
       and 2 cycles of latency. About 11 cycles are lost at every block
       boundary.
     - serious
     - Each column has a staged word that takes word 0 of the next block as
       soon as that block is written, so the lanes cross the boundary without
       a gap.
     - modulations (short and normal blocks back to back at 1024 and
       4096-QAM, symbols valid in every cycle of a frame), workload (the
       sustained run that measures ``lane_symbols_per_kcycle`` and gives the
       activity for power)
     - passes (bench-3)
   * - R5
     - At two lanes a short 256-QAM block has 2,025 rows, so its last cycle
       carries the next block's first symbol on lane 1, which can belong to
       a region with another modulation and scale.
     - serious
     - Each lane carries its own block, modulation and scale.
     - modulations (one-block short 256-QAM regions between regions of other
       modulations and scales, checked symbol by symbol). At one lane a
       boundary always falls between two cycles, so the case is covered as
       the first symbol of each block taking its own modulation and scale.
       A boundary inside a cycle cannot occur, so the gather's per-lane
       select of the next block is never taken (bench-3 lists it as
       uncovered).
     - passes (bench-3)
   * - R6
     - The partitions leave reset two cycles after the top, so a frame
       strobe in the first cycle after the reset reaches a partition's pin
       register while it is still in reset, and that carrier misses the
       frame.
     - serious
     - Every core unit at both levels takes the reset from a pipeline of
       equal depth and leaves reset on the same edge. The minimum reset
       length counts those stages.
     - resets (a strobe in the first cycle after ``rst_n``, every carrier
       starts the frame), strobe
     - passes (bench-3)
   * - R7
     - A core reset during an AXI4-Lite read of a carrier register clears
       the request, and RVALID never rises. The stopped ``axil_aclk`` also
       hides a short ``axil_aresetn`` pulse given during the core reset.
     - serious
     - The ready outputs stay low while the core is in reset, the caught
       access ends with SLVERR, and the minimum length of ``axil_aresetn``
       is counted in running ``axil_aclk`` cycles.
     - resets (``rst_n``, ``axil_aresetn`` and ``rx_rst_n`` each alone in
       mid-traffic, a beat, a grant, a strobe and a read in the first cycle
       after ``rst_n`` and a read in the first cycle after ``axil_aresetn``,
       each read taken at the edge that the interface specification gives,
       and a core reset during a read and during a write at six phases),
       passthru (a beat in every ``rx_clk`` cycle through and after a
       pass-through reset, exactly the beats of the reset's window lost and
       the first one after it passed), reset_lengths (a power-on from the
       simulator's random start with every reset at its minimum length, each
       reset alone at that length after random traffic, all three together,
       and the core reset, the AXI4-Lite reset and all three together in
       each cycle of a register access between ``axil_aclk`` and ``clk``),
       and in every run ``pkt_tready`` and ``grant_tready`` following
       ``rst_n`` by exactly 5 cycles each way. Of the tests that the
       requirements name, ``+test=resets`` runs each reset alone in
       mid-traffic and an access in the first cycle after ``rst_n`` and
       ``axil_aresetn``, and ``+test=passthru`` the beat in the first cycle
       after ``rx_rst_n``. ``+test=reset_lengths`` runs the resets at their
       minimum lengths, alone and together, from a random start and in each
       cycle of a transfer between ``clk`` and ``axil_aclk``.
       ``+test=workload`` is the sustained run that measures
       ``lane_symbols_per_kcycle`` and gives the activity for power.
     - passes (bench-3)
   * - R8
     - The partition estimate synthesizes to 19,000, 21,600 and 24,200
       cells for one, two and three lanes. Compared with the 24,000 placed
       cells of the target, it picks three lanes, which place at about
       29,000 cells once the tree and repair are in, 21% over.
     - serious
     - The synthesized count is projected to placed cells with the growth
       measured at the first placement, and ``LANES`` is set on the
       projection and confirmed on the placed count.
     - cell report after placement
     - open: the projection picks one lane, but no lane count reaches 24,000 (carrier-place-2)
   * - R9
     - The block draws about 1.9 W/mm2. A top grid fed at one point per
       bump, with bumps 50 um apart, dropped 2.7% at 1.6 W/mm2 on this kit,
       which scales to about 3.3%, over the whole 3% per rail before the
       partitions' own drop.
     - serious
     - The limit is split 2.5% to the top and 0.5% to each partition. Each
       rail's bumps are at most 40 um apart, and each bump feeds several
       points along the straps under its pad.
     - sign-off ir at both levels, with the top fed at its bump positions
     - open: not yet analysed
   * - R10
     - ``rst_n`` alone during an AXI4-Lite read that has crossed the bridge.
       The divider is held, so ``u_axil`` gets no edge during the reset.
       After it, ``u_axil`` resumes in its old state and waits for a
       response that the cleared core never sends, and the port hangs.
     - serious
     - The divider is held. A ``clk``-domain flag set by the core reset holds
       ``AWREADY``, ``WREADY`` and ``ARREADY`` low until ``u_axil`` has seen
       the reset, and the caught access ends with SLVERR within 8
       ``axil_aclk`` cycles after the reset.
     - resets (a core reset during a read and a write, SLVERR, an access in
       the first cycle after), reset_lengths (in each cycle of a transfer
       between ``clk`` and ``axil_aclk``), registers, and in every run the
       bench's check that no ready output moves between ``axil_aclk`` edges
       before an edge that the master samples
     - passes (bench-3)
   * - R11
     - A frame gives carrier 0 more regions than its queue holds. If
       ``grant_tready`` waits for the queue, the grants of carriers 1 to 7
       wait behind it for as long as carrier 0 takes to finish a region,
       54,000 cycles for ten normal 4096-QAM codewords at one lane, and
       those carriers reach their frame start without regions.
     - serious
     - Four region credits per carrier, returned on ``grant_credit``. A grant
       without a credit is rejected (reason 1) and counted, and
       ``grant_tready`` never waits for a carrier.
     - errors (a grant without a credit is rejected and counted while
       ``grant_tready`` stays high), workload
     - passes (bench-3)
   * - R12
     - Carrier 0 is granted a short 4096-QAM region, a normal one that the
       block-order rule rejects, and another short one. The engine still
       sends packets for all three. Packed in arrival order, the rejected
       region's packets go to the wrong terminal. Matched by region, they
       wait in the buffer for a region that never comes, and the carrier
       stops.
     - serious
     - The grant and ``pkt_tuser`` carry a region tag. Packets of an ended or
       rejected region are discarded and counted in ``DISCARDED`` with their
       credits returned, and a packet with a later tag closes the current
       region.
     - errors (packets of a rejected region discarded and counted, a later
       tag closing the region)
     - passes (bench-3)
   * - R13
     - A region of ten normal 4096-QAM codewords gets one 1,500-byte packet.
       If the packer waits for more, no codeword is sent and the mapper runs
       dry within about 5,400 cycles. If it pads whenever the buffer is
       empty, ordinary gaps between credited beats close codewords early.
     - serious
     - Between packets, a codeword is padded after ``PAD_TIMEOUT`` empty
       cycles in a row. Inside a packet the engine sends the next beat
       within ``PAD_TIMEOUT`` cycles of its credit.
     - stalls (gaps between and inside packets, padded codewords counted,
       symbols valid through the frame)
     - passes (bench-3)
   * - R14
     - The engine has spent both credits of carrier 2 when ``rst_n`` clears
       its buffer. An engine that is not reset never gets those credits
       back, and an encoder that is not reset offers the rest of an old
       codeword, which the carrier takes as the first block of new traffic
       and pairs with the wrong region.
     - serious
     - The engine reloads its packet credits and the scheduler its region
       credits while ``pkt_tready`` and ``grant_tready`` are low. The
       encoders must be reset with ``rst_n``, an integration rule.
     - resets (the engine and scheduler models run on through a core reset
       and reload their credits), reset_lengths
     - passes (bench-3)
   * - R15
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) the AXI4-Lite flops
       are clocked through the divider's bypass, earlier than in ``func`` by
       the divider flop's clock-to-output. Data from ``u_axil`` to core
       flops can then break hold, and neither ``func`` nor ``shift`` times
       that clocking with ``scan_en`` at 0.
     - serious
     - A third timing mode, ``capture``, is checked for hold at the slow and
       fast corners, and the flow repairs hold in it.
     - the ``capture`` timing mode, hold at both corners
     - open: the mode is in both SDCs and passes the early check; hold is judged only after the tree
   * - M1
     - The SRAM's clock-to-output was taken as 218 ps, its Liberty figure
       without the 10% derate.
     - minor
     - 240 ps is used. The read path still has about 700 ps for the bank
       multiplexer and wire.
     - placed timing at the slow corner
     - passes at placement (carrier-place-2), estimate
   * - M2
     - The top's estimate left out about 3,300 port buffers and the top-side
       registers of ``rgn_*`` and ``cfg_*``. The partition's 15% for the
       tree and repair left out hold repair on the 592 SRAM inputs and on
       the shift paths.
     - minor
     - The top's estimate lists the port buffers and every unit, and the
       partition allows 20% for the tree and repair.
     - cell report after placement
     - closed: the planned sizes are corrected to the measured units
       (specification, section Sizing, run carrier-place-3)
   * - M3
     - The kit's simulation model of the SRAM ORs each write into the old
       word, so a reused half reads back as the OR of two blocks.
     - minor
     - The project's simulations use a corrected model of the macro.
     - workload and modulations, which reuse both halves
     - passes (bench-3)
   * - M4
     - A register on ``scan_en`` at the partition's pin would itself be in a
       chain and toggle SE during shift.
     - minor
     - ``scan_en`` and ``test_mode`` are not registered.
     - the scan shift simulation through every chain at both levels
     - passes at both levels (scan shift simulations of runs
       carrier-route-4 and top-route-2)
   * - L3
     - In shift, ``test_mode`` puts the AXI4-Lite flops on ``clk`` through
       the divider's bypass, and the stitch chained them by location
       between core flops. The divider's flop is clocked early for func
       (206 ps at SS) and the AXI4-Lite flops late in shift (1,120 to
       1,276 ps), so hold missed by 882 ps from the divider into the
       AXI4-Lite chain and by 514 ps from core flops into it. The plan had
       taken one clock as one branch and left out lock-up latches.
     - serious
     - The stitch groups each chain's top flops by branch of the shift
       clock (core tree, the divider's flop, the flops behind the clock
       select) and puts a lock-up latch, clocked from one of the two
       branches, wherever a chain changes branch. The bypass itself must be
       balanced to the core registers' mean.
     - top-shift-hold-1 (the new stitch on a copy of the finished top),
       top-shift-hold-2 (the stitch and the balanced select in the flow, the
       chain trace that rejects a change of branch without a latch, with its
       planted fault, and the top's scan shift simulation through the
       latches), then the top's sign-off in shift and capture
     - open: after the tree, the flops behind the select meet the core
       registers' mean in shift (692.7 against 694.0 ps at SS) and every
       register path into them meets hold in shift and capture (+32.3 ps at
       SS, +10.1 ps at FF, estimates), and the top's scan shift passes
       through the four latches; the divider's latch misses hold in
       func (-412.3 ps at SS), which the flow's repair does not see, and
       the top has not been routed or signed off
   * - L1
     - The sizing rule picks the lane count whose projected size lies
       nearest the estimate. At the first synthesis one lane gave 28,077
       cells and two lanes 30,171, so the rule picks one lane, but the
       design kept two.
     - serious
     - ``LANES`` = 1 at a second RTL freeze (commit d82a46c), with the
       planned size corrected to the measured units.
     - bench-2 (bench, coverage and mutants at one lane), carrier-place-3
       (cells per unit at synthesis and placement)
     - closed
   * - L2
     - The pass-through stages sat where the mid channel crosses the
       upright channels, where the south row's links and the clock branches
       also turn. Global route of the top left 1,714 overflow there, and
       links and the pass-through clock gates' nets detoured over the south
       row (setup -318 ps, hold -419 ps, rx_clk port skew 217.5 ps in run
       top-route-2).
     - serious
     - Stages between the crossings, channels and strip from a written
       track budget, south-row links straight over the north row on M7.
     - top-grt-4 (overflow 518, setup -211 ps at global route), then
       top-grt-5
     - open: on the one-lane views global route leaves 218 overflow (M6
       in the strip and the mid channel, M2 and M4 at the stage fences'
       west edges), and the south row's links leave M7 for the upright
       channels (run top-grt-7); the receive port buffers now stand at
       their pins
   * - L4
     - Two-by-two cut stacks joined the top's M8 to each partition's M5
       straps, and the top's static drop was 6.8% against its 2.5% share
       (run top-route-2).
     - serious
     - Via arrays through M6 and M7 at every strap crossing, M8 pairs on
       each partition row's current line, bumps fed at several points.
     - top-grt-4 (estimate 2.01% VDD, 2.34% VSS at placement), then the
       top's sign-off
     - open until the top's sign-off
   * - L5
     - The partition's SRAMs all faced west and blocked M1 to M4. Under
       banks 5 and 6 the pin channel held 155 and 167 nets, and routing
       left 60 violations, 5 LVS shorts and 2 DRC markers there (run
       carrier-route-4).
     - serious
     - Columns in mirrored pairs, so two columns' pins face one shared
       21.6 um channel, and a 10.8 um row gap.
     - global route of the partition with zero overflow, then its sign-off
     - open until the partition's sign-off
   * - R16
     - A south-row partition's ``clk`` pin is fed from the strip across a
       north-row partition, which the top may not buffer. The wire is at
       least 162.5 um of M7 (174 um as scripted), which gives 67 to 74 ps
       of slew at TT and 72 to 80 ps at SS at the far end, over the 60 ps
       limit. About 150 um is the longest span that meets it.
     - serious
     - Feed each column's south-row partition down its upright channel
       with a repeater at most every 90 um, then along the mid channel to
       the pin.
     - the top's clock slew at every corner after its next tree
     - fixed at global route: every partition clock pin reads 8.4 ps at
       most at TT (run top-grt-6), open until the top's sign-off
   * - R17
     - The ``rx_clk`` port registers sit in the first and third stages,
       about 275 um apart. A trunk tapped in passing from the west pin
       leaves each group about 137 um from their mean, about 54 ps at SS
       on buffered M7, which leaves 6.5 ps of the 62.5 ps port skew limit
       for each stage's own leaves.
     - serious
     - Take the trunk to the second stage first and branch with equal arms
       to the first and third.
     - the top's rx_clk port skew after its next tree and at global route
     - open: the trunk holds the two groups 9.9 ps apart after the tree,
       but at global route the stages' own subtrees spread them over
       68.7 ps at SS (65.8 ps at TT), and an rx_clk leaf reads 229.7 ps of
       slew at TT (run top-grt-7)
   * - R18
     - The specification still described the partition's array as four
       columns facing west with 10 um channels and the grid at a 5.4 um
       strap pitch, while the scripts build mirrored pairs and a 2.7 um
       pitch, so a check against the text would fail four of the eight
       macros.
     - serious
     - The specification's floorplan and power sections describe the array
       and the grid as built, with the partition's track budget.
     - this document and the floorplan check (make check-floorplan,
       which requires the mirrored pairs)
     - closed: the specification's floorplan and power sections describe
       the pairs and the 2.7 um pitch
   * - R19
     - The specification gave the top's M9 straps as 3.0 um wide with
       1.0 um spacing, and the grid script draws 2.4 um with 1.6 um, which
       adds about 0.4 mV of drop.
     - minor
     - The text follows the script.
     - this document
     - closed
   * - R20
     - The timing plan put the last pass-through stage about 130 um from
       ``rx_out_*``. At 345 um from the west edge of a 552 um die the wire is
       at least 207 um, about 200 ps of the 662.5 ps budget.
     - minor
     - The path table gives the wire of the floorplan.
     - the top's sign-off at the output ports
     - fixed in the text, open until the top's sign-off
   * - R21
     - The power table gave 40 mW per partition and 350 mW for the block,
       while the partition's sign-off measured 57.8 mW (run
       carrier-route-4), which gives about 490 mW.
     - minor
     - The table uses the measured figures.
     - the top's sign-off power
     - fixed in the text
   * - R22
     - Halving the strap pitch doubles the via arrays, which then block
       about 14% of M7 over a partition, not 5%, leaving about 1,530 free
       tracks. The south row's links still fit at about 42%.
     - minor
     - The track budget is computed again on the one-lane abstract and the
       new grid.
     - the top's next track budget and global route
     - closed: 1,613 free M7 tracks over a partition, 39% of them used by
       the south row's links (run top-grt-6)
   * - R23
     - When ``rst_n`` falls, ``enc_in<k>_tready`` can still be high in the
       fifth cycle, while ``pkt_tready`` and ``grant_tready`` are already
       low, so a coded word that the encoder gives at the edge that resets
       the partition is lost. The requirements let no port take a transfer
       while the logic behind it is in reset.
     - minor
     - Not changed in the RTL of the second freeze. The interface
       specification states the cycle, and the encoders are reset with
       ``rst_n``, which empties them in the same cycles.
     - every run (``enc_in<k>_tready`` and ``enc_out<k>_tvalid`` low from
       cycle 6 after ``rst_n`` falls, ``enc_in<k>_tready`` low in cycle 5
       and high in cycle 6 after it rises)
     - open in the RTL, the window checked
   * - R24
     - The partition's south band is 59.0% full at global route, but its
       east half, where the read side sits, grows from 1,016 um2 placed
       (52%) to 1,339 um2 (68.7%), and its 10 um bins east of x = 60 um
       reach 85 to 94% while the row below them reads 21 to 37%. Of the
       growth, hold buffers are 209 um2 and the tree's buffers 103 um2.
       Moving the array north one 2.16 um step gives the east half 64.3%
       and the north band 67.5%, so the split is not the cause.
     - serious
     - Place the read side at about 0.53 density, across the band's full
       width, so that no bin passes 70% after the measured 1.32 growth, cut
       the growth (R25), and state the rule as a bin-density limit after
       global route.
     - a bin map of the south band in the next partition global route,
       then a detailed route with no violation
     - open: at density 0.50 the busiest south-band bin is 75% at
       global route (run carrier-grt-5), and the detailed route ends with
       4 violations, all in one clock-gate hub of the read side, though
       sign-off's routing, LVS and DRC pass (run carrier-route-5); with
       the hold buffers of a 15 ps margin the route ends with 5 there, one
       of them a short to VDD that fails routing and LVS in sign-off (run
       carrier-route-6), and the hub's bins reach 79% at global route; the
       timing ECO takes out the supply via stack wherever a marker puts a
       signal wire against it (three stacks), and sign-off's routing, LVS
       and DRC pass (run carrier-eco-6), so the hub's placement is still
       to be fixed at its cause
   * - R25
     - The tree balances every gated branch to the 90th percentile of the
       leaves (556.6 ps, 11 ps under the latest), with delay buffers on each
       leaf chosen stage by stage. The read side's three queue stages share
       the tree only down to its root, so the path from ``next_reg`` to
       ``current_reg`` of one queue keeps 6.7 ps of hold at FF, under the
       10 ps margin, and one more buffer on the capture side costs 64 hold
       buffers. The counts swing between runs on nearly the same placement
       (1,453 to 3,034 balancing and 4,307 to 6,049 hold buffers).
     - serious
     - Put the delay at each clock gate's input rather than on its leaves,
       feed a queue's three gates from one leaf, balance to the register
       mean without the SRAM input leaves, and add no buffer within half a
       step.
     - a partition tree run that reports balancing and hold buffers and
       the register mean, stable over two runs
     - open
   * - R26
     - The partition's tree reads 72.2 ps at SS at global route on a
       balancing chain (run carrier-grt-4), over the 60 ps limit, and the
       plan gives no rule for the chains where the worst slew now sits.
     - serious
     - R25 removes most chains. Keep a chain's buffers next to each other
       and split slow clock nets again after the last global route.
     - the clock slew report at global route at SS and TT
     - fixed: 52.3 ps at SS at global route (run carrier-grt-5) and
       41.5 ps at TT in sign-off (run carrier-route-5)
   * - R27
     - The mid channel carries 516 pass-through nets across on 537 free
       tracks (96%), against the plan's 80%, which would need a 14.3 um
       channel, over the 12 um limit. M6 overflowed in 82 channel tiles
       (run top-grt-6) and 68 (run top-grt-7).
     - serious
     - Assign about 200 pass-through nets to M6 over the neighbouring
       partitions' edges and budget them there.
     - ``make top-budget`` with that row, and no overflow in the channel at
       global route
     - fixed at global route: on the views of the routed partition no
       layer overflows, in the channel or elsewhere (runs top-grt-15 to
       top-grt-19), with the layer budget's 429 nets in the channel at 80%
       and 87 on M6 beside it at 30%; not yet routed in detail
   * - R28
     - The budget counts only the upright tracks of the mid channel, while
       about 800 nets per column drop from M7 to the south row's M5 pins in
       the routing cells whose M6 is full. The south row's links then run
       down the upright channels on M5 (one from y = 71 to 358 um), setup
       is -298.1 ps, and tree and global-route setup differ by 179 ps
       (run top-grt-7).
     - serious
     - Keep the channel's M6 free for these vias (R27) and budget the layer
       changes per routing cell.
     - a top global route with no link on M5 in an upright channel, and
       the stage gap within 25 ps
     - open: on the views of the routed partition global route has no
       overflow (run top-grt-15), and with the constraints read again at
       global route the two stages are 5.0 ps apart in run top-grt-17
       (-96.9 and -91.9 ps), 48.0 ps in run top-grt-18 (-127.4 and
       -79.4 ps, the encoder links into the north row) and 17.5 ps in run
       top-grt-19 (-123.7 and -141.2 ps); the south row's links on M5 in
       the upright channels were not counted on these views
   * - R29
     - The rx_clk trunk holds 9.9 ps of spread after the tree, but the
       stages' own subtrees, left to the tree builder inside fences in a
       96% full channel, give 68.7 ps at global route and one leaf 229.7 ps
       of slew at TT. A repeater every 20 um puts 18 buffers in series and
       the insertion at about 810 ps, so 5% variation is 40.5 ps a side.
     - serious
     - Build each stage's subtree as a spine with clusters of at most 16
       sinks within about 10 um and leaves on upright layers, and widen
       the repeater pitch once R27 frees tracks.
     - the rx_clk report at global route at SS, TT and FF
     - fixed at global route, not signed off: on the views of the routed
       partition the rx_clk slew is 30.2 ps at TT, and every port register
       is within 8.7 ps (SS), 9.1 ps (FF) and 7.2 ps (TT) of the mean (run
       top-grt-19; 16.6, 15.4 and 15.4 ps in run top-grt-18); the trunk's
       pitch stays at 20 um
   * - R30
     - The top's own clk tree in the strip reads 166.1 ps at TT (run
       top-grt-7): the plan designs only the partition feeds and rx_clk,
       and the builder's leaves in the 552 by 30.8 um strip span up to
       192 um. M6 overflowed in 108 strip tiles, which the budget's one
       cut between columns does not show.
     - serious
     - A strip spine like the rx_clk trunk, clusters within 20 um, clock
       wires of about 40 um at most, and a budget row for the strip's own
       wiring.
     - ``make top-clock-typical`` at 60 ps or less, and ``make top-budget``
     - fixed at global route, not signed off: ``make top-budget`` counts
       the strip's own nets (893 at the busiest cut, 68%), and the tree
       stage builds the strip's trees again as halving trees with leaves
       of at most 16 sinks within 30 um and clock wires cut every 50 um;
       every clk pin reads 55.6 ps at most at TT (run top-grt-19, 168.8 ps
       on the builder's leaves in run top-grt-15), though 7 read over
       60 ps at SS (64.3 ps at worst)
   * - R31
     - Sign-off holds port registers within 5% of the period or 30 ps of
       the mean, while the flow compares the spread (maximum less minimum)
       at SS and TT only, and reads the limit as 62.5 ps for rx_clk. A
       68.7 ps spread puts some register at least 34.4 ps from the mean.
     - minor
     - Report the largest distance from the mean at all three corners
       against the tighter reading until sign-off shows otherwise.
     - the next top clock report, then sign-off's timing group
     - fixed in the flow's clock report: 8.7 ps at SS, 9.1 ps at FF and
       7.2 ps at TT at most from the mean (run top-grt-19); sign-off not
       run
   * - R32
     - The floorplan text put the read multiplexer's joins in the south
       band after run carrier-grt-4 had moved them back, called a 2.16 um
       step four rows, and did not say that the bands are split by
       synthesized area.
     - minor
     - The text follows the script.
     - this document
     - fixed in the text
   * - R33
     - The scan control trees are held don't-touch from placement on, and
       ``global_connect`` skips a don't-touch cell, so the 366 tree buffers
       of the routed one-lane partition had no supply connection. The
       grid check failed on 732 pins and the IR analysis could not run
       (run carrier-route-5).
     - serious
     - The final stage lifts the hold for the connection alone and stops
       on any supply pin left on no net.
     - the next partition sign-off's grid and IR groups
     - fixed in the flow, not yet signed off
   * - R34
     - The port delays count from the register at the mean clock arrival,
       found when the SDC is read. The saved SDC after routing still named
       global route's register, 13 ps earlier than sign-off's, so the
       flow's final report and the timing ECO read the port paths 13 ps
       apart from sign-off (run carrier-route-5).
     - serious
     - The ECO reads the constraints again on the extracted tree, as
       global route already does on its own parasitics.
     - the ECO's setup reading against the next sign-off
     - fixed in the ECO (-8.0 ps against sign-off's -8.5 ps on the same
       layout, run carrier-eco-2)
   * - R35
     - The timing ECO's hold and slew buffers land among dense registers,
       and routing their nets again leaves thousands of violations that
       the reroute does not clear (2,853 after 7 iterations in run
       carrier-eco-2, where it was stopped, and 183 after 11 in run
       carrier-eco-1).
     - serious
     - Leave less for the ECO: repair hold at global route with the
       margin that routing took from it (+1.6 ps there, -7.6 ps after
       routing), place the port registers' threshold before routing, and
       give the ECO's new cells room or route them to convergence.
       Port registers now take the fastest threshold at the tree stage and
       global route repairs hold to 15 ps (run carrier-grt-7). Routing in
       rounds with every marker net cleared converged no faster (run
       carrier-eco-3): the markers sit where the placement fills 10 um bins
       to 70 to 84%, along the north edge's port flops and buffers and in
       the read side's clock gate hub, so the ECO's cells need free sites
       there. The ECO now swaps thresholds on the extracted parasitics and
       adds no cell where swaps suffice, and its reroute ended with no
       violation that sign-off sees (run carrier-eco-6). The kit's repair
       clears the wires of every net whose cell it swaps, so that reroute
       was of several hundred nets, not 7. Kept wires leave the router
       with about 500 markers around the clock roots' non-default rule on
       the loaded layout, which it does not clear (runs carrier-eco-8 and
       carrier-eco-9). The ECO now swaps in the database, in a session of
       its own before the kit's repair, and takes the clock rule off before
       its route, so that only the changed cells' nets are routed again (18
       in run carrier-eco-11).
     - a partition ECO whose reroute ends with no violation
     - fixed for sign-off: sign-off's routing, LVS and DRC checks pass
       after the ECO (run carrier-eco-11, SIGNOFF PASS). Open as a
       weakness: the router's own report of that reroute ends with 53
       markers (on the sized-up buffer's output net along one M3 column,
       among the north edge's port flops and at the hub's clock roots),
       which no check of the project judges
   * - R36
     - Read alone, the interface specification left outcomes that a
       checker needs open or in conflict: whether a gap near
       ``PAD_TIMEOUT`` pads a codeword, which it tied to internal events;
       that the order of a grant and its packets never changes what is
       packed, which a nonzero timeout contradicts; when ``CODEWORDS``,
       ``DISCARDED``, ``DROPPED_LONG``, ``PADDED`` and ``STATUS`` change at
       the pins; in which cycle the credits reload and the encoders
       restart around ``rst_n``; at which ``axil_aclk`` edge an access is
       taken after a core reset and what it reads; and an ``axil_aresetn``
       pulse that overlaps only part of the stopped ``axil_aclk``.
     - minor
     - The specification gives each outcome from the RTL at the pins: the
       start of every idle run and the pad's cycle, each counter's cycle or
       window, the reload from cycle 6 after the fall, the encoders' window,
       the handshake at the edge that ends cycle 9 after the rise, and the
       ``axil_aresetn`` edges counted across the stop. No RTL was changed.
     - every run (no credit pulse from cycle 6 after ``rst_n`` falls until
       the readies rise), ``+test=reset_lengths`` (the first read after all
       three resets, taken at the fourth edge after ``axil_aresetn``
       rises), ``+test=resets`` (the read after ``rst_n`` at the edge that
       ends cycle 9). The bench still allows 24 cycles of slack on the pad
       decision and reads the counters only when the carriers are quiet.
     - open: the pad cycle and the counter windows are not checked to the
       cycle
   * - R37
     - The top's channels carry an M5 strap pair every 5.4 um, each joined
       to every rail by a via stack from M2 to M5 and to the M8 pair that
       runs along the mid channel by stacks from M5 to M8. A signal that
       crosses a pair on M4 or M6 must pass between the stacks' pads, and
       where many cross at once the detailed route cannot clear its last
       markers: 39 after seven iterations, 37 of them at two pairs on the
       mid channel's height, the west margin's pair at x = 3.4 um, where
       the west ports' nets enter, and the pair at x = 322 um just inside
       the third stage fence, and 2 in the strip (run top-route-5); in run top-route-4 the count
       stayed between 9 and 11 from the fourteenth to the twenty-second
       iteration, at the same pair at x = 322 um, each iteration on one
       thread.
     - serious
     - At the cause, after the grid is built (flow/top/post_pdn.tcl):
       each stage fence's west edge moves to the middle between two strap
       pairs, 2.5 um from each (the third stage's moved 1.9 um west), and
       the west margin's pair loses its via stacks along the rows of the
       stage fences, whose rails reach the next pair 5.4 um east. A repair
       after the route, as the partition's ECO does it (take out the stack
       that a marker's signal wire meets, clear and route the markers'
       nets again), did not work on the top (run top-repair-1).
     - sign-off's routing, LVS, DRC, grid and IR checks on the routed top
     - fixed: the detailed route of run top-route-6 ended with no violation
       after iteration 7 (10 after iterations 5 and 6), and sign-off's
       routing, LVS, grid and IR checks pass on it (IR 1.61% and 1.78%).
       The trial repair of run top-repair-1 had ended with 425 markers
       from 39
   * - R38
     - The top's grid joins the partitions' M5 straps to its M8 straps
       with via arrays as wide as the 0.96 um M8 strap, for the IR budget.
       Each array's M6 pad is then 0.912 um tall, over the kit's maximum M6
       width of 0.64 um: 1,891 M6.W.2 markers on 415 of the die's 2,072
       windows (run top-route-5).
     - serious
     - Limit each array to eight rows of cuts at its 0.078 um pitch, a
       0.578 um span, in flow/top/pdn.tcl.
     - sign-off's DRC and IR checks on the next routed top
     - fixed: sign-off's DRC check passes on run top-route-6, and its IR
       drop is 1.61% (VDD) and 1.78% (VSS) with the eight-row arrays,
       against 1.29% and 1.45% with the full arrays (run top-route-5) and
       the top's 2.5% share
   * - R39
     - Each group net of the north row runs from its channel buffer in the
       mid channel to its margin buffer on the south margin as one
       don't-touch net over a south-row partition, where no repeater can
       stand. Where the partition's pin or the port lay within 12 um of the
       column's side, global route took the net down an upright channel or
       the east margin on M3 and along the south margin on M2 or M4: group
       584 ran 246 um, 174 um of it on M3, at 7.7 kOhm, and its margin
       buffer saw 730 ps of slew against 320 ps. 71 of the 660 crossings
       missed the limit, every one of them with its channel buffer within
       12 um of the column's side, and none of the 410 that began further
       in left M7 (run top-route-5). The BUFx12f switches its own output
       in 11.8 ps, so a stronger driver gains about 2%.
     - serious
     - Both buffers of a crossing stand on one upright line at least
       16 um inside the column (``TOP_GROUP_INSET``), so the crossing runs
       straight over the partition. The offset to the pin and to the port
       moves to the nets at either end, which are not don't-touch and which
       the design repair buffers. The 221 straight crossings of run
       top-route-5 read 89 ps at the median and 257 ps at worst.
     - sign-off's electrical check on the routed top
     - mostly fixed: in run top-route-6 one crossing's channel buffer
       (``group_channel_532/A``) reads 354.8 ps at SS, against 71 pins over
       the limit in top-route-5, and two other pins are over, the worst
       348.1 ps
   * - R40
     - The pass-through's scan chains were ordered in two columns of the
       whole die, sorted north to south, so each chain zigzagged between
       neighbouring stage fences about 95 um apart. Of the 76 links between
       fences, each driven by a scan flop's x1 output, 65 missed the slew
       limit at up to 436 ps (183 pins with the flops' own output
       inverters), while global route's estimate held all but 4 within
       320 ps (run top-route-5).
     - serious
     - Chains 8 and 9 run fence by fence from west to east, within a fence
       in bands of four rows, and the order is cut in two at its middle,
       which leaves two links between fences. Global route repairs slew
       with a 30% margin, since the extraction read the top's slews 1.35
       times the estimate at the median, and reports what is left over the
       limit.
     - sign-off's electrical check on the routed top
     - fixed: no pass-through link is among the 3 pins over the limit at
       SS in run top-route-6
   * - R41
     - The stitch put the divider's flop between the core tree and the
       AXI4-Lite flops, so the latch after it was clocked by the divided
       clock, whose source is the divider's own output. In ``func`` the
       latch closes at the edge that changes its D. A model with delays
       stores the new value and toggles, one without holds 0, so sign-off's
       equivalence check left that latch's next state undecided
       (``scan_lockup_3``, 1 of 4,537 registers, run top-route-5).
     - serious
     - The latch behind the divider is a ``DLLx1``, open while the clock is
       low, on the divider's own clock net, and the tree stage moves it to
       the divider's tap with the divider. On a copy of the routed
       database of run top-route-5 with that latch, the equivalence check
       decided every register. The divider first in its chain decided them
       too, but placed the latch in front of the divider at carrier 7's
       scan output and made the strip's clock tree 180 ps later (run
       top-cts-3, stopped in the tree stage).
     - sign-off's equivalence check on the routed top
     - fixed: sign-off's equivalence check passes on run top-route-6
   * - R42
     - Sign-off checks no slew at the partitions' input pins, because the
       partition's Liberty view carries no maximum transition. In run
       top-route-5 ``u_carrier0/cfg_req`` saw 742 ps and ``pkt_valid``
       518 ps, against the BUFx4 driving cell that the partition's own
       constraints assume.
     - moderate
     - The top's ECO holds every partition input pin to 300 ps on the
       routed layout's extraction and its estimate of the nets that it
       changes: it sizes up the column buffers (BUFx4f to BUFx12f), and
       puts a repeater halfway along each scan link between partitions
       and each long link from the strip. The partition's abstract still
       gives its input pins no maximum transition, so sign-off does not
       check them, and the ECO's own reading stands in for that check.
     - the ECO's report of the partition input pins (``make top-eco``)
     - partly fixed: in run top-route-6, 241 of 5,360 partition input
       pins were over 320 ps (scan links up to 799 ps, packet links up to
       571 ps); in run top-eco-2 none is over 300 ps in the ECO's
       reading. The abstract's maximum transition is still to be written
   * - R43
     - The north row's encoder ready inputs (``enc_outN_tready``) enter on
       the south edge and reach their partition through the margin buffer,
       the crossing of the south-row partition and the channel buffer. The
       port budget leaves 600 ps, of which the partition's view asks
       52 ps of setup against a partition clock earlier than the registers'
       mean, so about 91 ps remain for about 200 um. The routed top takes
       133 ps (161 ps of slew at the channel buffer) and misses by 42.7 ps
       at SS after its threshold-swap ECO (``enc_out4_tready``, run
       top-route-6). Global route read these links 20 to 40 ps better
       than the extraction.
     - serious
     - The cause is the partitions' clock: the top's tree clocks their
       registers about 58 ps before the registers' mean at SS (0.468 ns at
       the clock pin and 0.418 ns inside, against 0.944 ns), and 113 ps
       before the register that the port budgets count from. The top's
       ECO puts a BUFx4 stage (22 to 23 ps at SS) in front of a
       partition's clock driver until its port inputs have 12 ps of setup
       at SS, and stops if the partition's outputs would fall below that:
       ten stages in run top-eco-1 (three for carrier 4), with over
       100 ps left on every partition's outputs. Its hold repair then
       mends the hold into the partitions.
     - sign-off's setup check on the routed top
     - fixed: setup met at every corner in runs top-eco-1 and
       top-eco-2. The tree
       stage still balances the partitions early, and its global route
       reads these links 20 to 40 ps better than the extraction
   * - R44
     - The top's ECO estimates the nets that it changes from placement.
       In run top-eco-1 a buffer that repair put on 65 loads of the reset
       net ``unit_rst_n`` read 160 ps there and 350 ps at FF in sign-off,
       and 12 pins at SS and 26 at FF came out up to 30 ps over the
       320 ps limit.
     - moderate
     - The ECO holds the nets that it changes to 150 ps in its estimate,
       half the limit, and splits any of them with more than 24 loads
       whatever its estimate. Its last step swaps the driver of each pin
       still over the limit on the extraction, and that driver's own
       driver, to SLVT, putting back any swap that leaves a hold miss.
     - sign-off's electrical check on the routed top
     - fixed for the reset net: in run top-eco-4 no pin of the reset net
       is over the limit. Open for the repeaters halfway along two 186 um
       scan links between partitions (351.8 and 345.8 ps at SS), which
       the partition's own driver feeds; a repeater beside the
       partition's pin needs the links routed again
   * - R45
     - The top's ECO repaired hold in the functional mode only, both
       corners and FF alone, and in run top-eco-1 a link in the AXI4-Lite
       bridge (``u_axil/u_bridge/rdata[7]`` into ``axil_rdata[7]``)
       missed hold by 1.5 ps at FF in shift and capture, where test_mode
       gives those registers the core clock.
     - minor
     - A shift and a capture step at FF alone put a delay buffer in front
       of each register pin that misses hold there by less than the 4 ps
       margin, on paths between registers only. Both leave ``test_mode``
       free, because OpenSTA passes no clock edge through a clock gate
       whose SE is held at 1, and the bridge's read data sits behind such
       a gate, so with ``test_mode`` at 1 the flow did not time that link.
     - sign-off's hold check in shift and capture on the routed top
     - fixed: in run top-eco-4 the shift step put 15 delay buffers in
       front of ``u_axil/axil_rdata``, and hold is met in shift and
       capture at every corner after the last step's two swaps
   * - R46
     - The AXI4-Lite slave took a write whenever ``AWVALID`` and
       ``WVALID`` were both high in ``IDLE``, so a write overtook a read
       that had waited since an earlier edge, against section Registers:
       one offered at the edge after the previous write's response, one
       offered right after the previous write's handshake, and one offered
       after a core reset had dropped the read's offer. A master that
       writes back to back starved its reads.
     - moderate
     - A flag gives such a read priority. It is set at each edge where
       ``ARVALID`` is high and the write valids are not both high, and at
       the edge of a write's handshake while ``ARVALID`` is high, kept
       while ``ARVALID`` stays high, and cleared only at the read's
       handshake.
     - bench ``registers`` (a write offered after the previous write's
       response, alone and with the read; writes offered back to back; a
       read with its ready high when a core reset stops ``axil_aclk``)
     - fixed (run bench-6)
   * - R47
     - The slave raised its request at the edge that ends the ready cycle
       without looking at the valids. A master reset that drops the valids
       before that edge makes no handshake, yet the write was carried out.
     - moderate
     - ``WRITE_ACCEPT`` and ``READ_ACCEPT`` go back to ``IDLE`` when the
       valids are low at that edge.
     - bench ``registers`` (reset between edges and sampled at the edge,
       writes and reads, top and carrier registers)
     - fixed (run bench-5). The read form, a late ready after the reset,
       did not show with a reset of minimum length
   * - R48
     - At power-up the slave can hold ``request`` high outside ``WAIT``
       while its reset synchronizer has not yet passed the low level. The
       bridge started that random access as soon as the hold flag fell,
       before the slave was reset, and wrote a random value into a
       register such as ``PAD_TIMEOUT`` or ``FRAME_LEN``.
     - serious
     - The hold flag clears ``request`` in every state of the slave.
     - ``make axil-powerup`` (three forced start states) and its planted
       fault
     - fixed (run bench-5)
   * - R49
     - The hand-off SDCs were written on the layout before the ECO, whose
       port registers and clock arrivals differ from the layout handed
       off, so each port budget counted from another register.
     - moderate
     - ``make handoff`` writes each mode's SDC on the ECO's layout that is
       handed off, and the SDC's header names it.
     - ``make handoff``
     - fixed: HANDOFF PASS on the layout of run top-eco-4, which is not
       signed off
   * - R50
     - The ECO's rewiring started the route again in the same session
       when it stopped on a pin without an access point (DRT-1231). The
       stopped route's partial wiring stayed in the layout, so each start
       began with the last one's violations: 18,575 markers were left on
       the top, and the supply stacks that they met were taken out.
     - serious
     - The top's rewiring notes the cell and ends the session, and the
       recipe starts a new session from the placed ECO database, which
       clears the nets of every noted cell before it routes. The
       partition's rewiring keeps its in-session restart, since its signed
       layout was made with it: there the route stopped once, on the SE
       pin of ``pkt_data_q[257]``, and the restart in the same session
       ended with 53 router markers, which sign-off's routing, LVS and DRC
       checks do not flag (run carrier-eco-11, repeated in runs rebuild-1
       and rebuild-2).
     - the rewiring's router markers and sign-off's routing and DRC
       checks on the routed top
     - fixed: in run top-eco-4 the route stopped on two cells, each in a
       session of its own, and the third session left one marker
   * - R51
     - The rewiring takes out a supply via stack that a router marker
       meets, on the ground that its rail has others on the straps nearby.
       The short rows between the west core edge and the partitions have
       one stack a rail, and taking it out left their cells without VDD.
     - serious
     - A stack that is the only one on a rail it stands on is kept.
     - the flow's final report (its supply connectivity check) and
       sign-off's IR and LVS checks
     - fixed: in run top-eco-4 two such VSS stacks were kept, and the
       final report and sign-off's IR and LVS checks pass
   * - R52
     - The tree clocked the strip's broadcast registers behind
       ``u_pkt_in/u_broadcast_gate`` 47 to 85 ps after the mean of the port
       registers, against the specification's 50 ps, on chains of about
       eleven LVT buffers below the gate, and no leaf near the mean lay
       within the ECO's 10 um reach of any of the 524 late registers.
     - moderate
     - The ECO swaps the buffers between a late port register and its
       clock gate to SLVT, which keeps every footprint and wire.
     - sign-off's port skew item (clocks) on the routed top
     - fixed: in run top-eco-4 193 buffers were swapped, and sign-off reads
       the port skew of clk at 48.7 ps at SS against 50 ps
   * - R53
     - The top's worst setup path ran from the core reset register through
       five levels of buffers on the reset net (560 ps) into the clock
       divider, which the tree clocks early: -164.7 ps at SS before the
       ECO.
     - serious
     - The ECO takes the worst setup paths that leave a net of more than
       24 loads through two or more buffers around that buffer tree: the
       divider's reset input now hangs on the reset register's own net
       behind two buffers.
     - sign-off's setup check on the routed top
     - fixed: setup is met at every corner in run top-eco-4 (+11.0 ps at
       SS)
   * - R54
     - The ECO's slew repair put one repeater halfway along a long net
       whatever drove it. Where the driver is a partition's output pin,
       which the repair cannot size, that pin still drove half the wire:
       on the 186 um scan links from ``u_carrier2`` and ``u_carrier6`` to
       the next partition, sign-off read 351.8 and 345.8 ps at the
       repeaters' inputs at SS, against 320 ps. The repair's later passes
       read only the partitions' input pins, so they never read the
       repeaters again.
     - moderate
     - A net whose driver the repair does not size (a partition's pin, a
       register, a logic cell, a buffer at the largest size) gets a buffer
       beside the driver's pin and further buffers on the path to its
       farthest load, at most 80 um apart, a path that goes around a
       partition in its way, since no buffer can stand over one; a net of
       eight or more loads
       gets the buffer beside such a driver before its split. The nets of
       the buffers that the partition-pin passes add are read again
       against the changed nets' limit and mended once more.
     - sign-off's slew items (electrical) on the routed top
     - open: not yet run on a routed top. Tried on the placed top of run
       rebuild-2 on all 56 scan links between partitions (177 to 306 um):
       with the buffers on the straight line, those of the links that
       cross a north-row partition stood 4 um apart at its north edge
       with 190 um of wire after them (401.8 ps in placement's estimate);
       on paths around the partition every buffer's input read at most
       103.2 ps and every partition input at most 58.1 ps
   * - R55
     - The ECO's rewiring stops after eleven iterations whatever is left:
       in run top-eco-4 one M2 spacing marker between a net and the
       obstruction of ``u_carrier1`` at the west edge stayed, and
       sign-off's routing check failed.
     - moderate
     - Up to four more rewiring sessions on the rewired layout clear the
       signal nets in the markers left, and the nets of every cell that
       stopped a route on a pin without access, and route them again,
       until a session finds no marker; the stage prints the count left.
     - sign-off's routing and DRC checks on the routed top
     - open: not yet run on a routed top. Tried on the finished partition
       of run rebuild-2 with its route's 5 markers: the first round
       stopped on the SE pin of ``pkt_data_q[257]`` (DRT-1231) with no new
       cell in the layout, the next cleared that cell's nets too and ended
       with no marker (121, 4, 8, 7, 0), and a third found none and stopped

Every row that a bench run covers also rests on the function checks of the
RTL at one lane. The nine runs together reach 99.84% of its lines
and 99.35% of its branches, against 90%, and catch 29 of 30 mutants over all
modules and 19 of 20 in control logic (run bench-5). The two survivors, and
the uncovered points, are explained in run bench-3.
