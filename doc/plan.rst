Focsani-DLFB specification
==========================

Focsani-DLFB builds the downlink frames of an eight-carrier microwave hub
modem. Packets arrive from the packet engine on one 512-bit AXI4-Stream, and
the scheduler's grants describe each carrier's next frame as a multicast
region followed by per-terminal regions, each with its own modulation, code
rate and scale. For each carrier the block packs the packets into codewords,
sends them to the carrier's LDPC encoder, takes the coded bits back,
interleaves them in SRAM and maps them Gray-coded to symbols, from QPSK to
4096-QAM, at one symbol a cycle. It runs at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C) of ASAP7.

The ports, registers and the behaviour seen at them are given in the
interface specification (Focsani-DLFB interface), which takes precedence
where the two differ.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placed cells (target)
     - SRAM macros
   * - top
     - ``dlfb_top``
     - 1
     - 16,000 of its own
     - none of its own
   * - partition
     - ``dlfb_carrier``
     - 8 (``u_carrier0`` to ``u_carrier7``)
     - 24,000 each
     - 8 each

The block totals about 208,000 placed cells and 64 SRAM macros. The
partition is hardened once and placed eight times in the R0 orientation, so
every copy shares one abstract and one set of timing views. It is
instantiated without parameter overrides, and per-carrier settings reach it
through its register port. Parameters live in ``dlfb_pkg``. The one that
moves the size is ``LANES``, the number of mapper lanes per carrier, which
may be 1 to 3 and sets the symbol rate per carrier to ``LANES`` GBd. The
sizing rule of section Sizing picks one lane, because at the first synthesis
one lane gave 28,077 partition cells against 30,171 at two (run
carrier-place-2). ``LANES`` is therefore 1, and each carrier sends one symbol
a cycle, 1 GBd.

Units
-----

.. list-table:: Top units
   :header-rows: 1

   * - instance
     - function
   * - ``u_pkt_in``
     - input register on ``pkt_*``, malformed-beat check, steering of each
       beat by ``tdest`` over one broadcast bus with a valid per carrier, and
       the credit check and count per carrier
   * - ``u_grant``
     - grant checks in the order of the interface specification, region
       symbols, running boundary per carrier, region credits, and the
       descriptor link to each carrier
   * - ``u_axil``
     - AXI4-Lite slave on ``axil_clk``, and on ``clk`` the top's registers
       and counters and the bridge to the carriers' ``cfg_*`` ports
   * - ``u_strobe``
     - frame strobe register in the strip, fanned out to every carrier's
       ``frame_start``
   * - ``u_clkdiv``
     - clock divider wrapper, with the ``test_mode`` bypass to ``clk``
   * - ``u_rst_*``
     - reset synchronizers, and the core reset pipeline
   * - ``u_passthru``
     - the receive path's three register stages on ``rx_clk``

.. list-table:: Partition units
   :header-rows: 1

   * - instance
     - function
   * - ``u_ingress``
     - buffer of two packet beats, one per packet credit
   * - ``u_regions``
     - queue of ``REGION_CREDITS`` (4) region descriptors
   * - ``u_packer``
     - tag compare, length headers, packing into codewords, padding and
       ``PAD_TIMEOUT``, scrambling, and the 64-bit payload stream
   * - ``u_ilv_wr``
     - column alignment of the coded stream and whole-word writes into the
       free half, with a metadata queue of 3 codewords
   * - ``u_ilv_mem``
     - eight ``dlfb_sram`` banks with their input registers
   * - ``u_ilv_rd``
     - read sequencer, column word queues with staged words, per-lane bit
       gather, and frame control
   * - ``u_mapper``
     - one lane (``LANES``) of Gray decoding, level mapping and scaling
   * - ``u_symbols``
     - the symbol output registers
   * - ``u_regs``
     - the carrier registers behind ``cfg_*``

SRAMs, clock gates, the divider and the synchronizers are instantiated only
through the wrappers in ``rtl/common``. The top's registers and counters are
in the ``clk`` domain, because the core reset must clear them, the AXI4-Lite
reset must not, and their events last one ``clk`` cycle.

Data flow
---------

A packet beat enters ``u_pkt_in``, which checks it against the carrier's
packet credits and broadcasts it to all eight partitions with a valid for
one. The partition's ``u_ingress`` holds it until ``u_packer`` takes it, and
each beat that leaves returns one credit on ``pkt_credit``. The stream is
shared by all carriers, so no carrier may hold it back. Flow control is by
credits alone, and ``pkt_tready`` falls only in reset.

A grant enters ``u_grant``, which checks it, computes the region's symbols
(codewords x N / C), moves the carrier's boundary and sends an accepted
region to the carrier's ``u_regions``. The symbol count of a region reaches
4,095 x 32,400, so it is formed as a 28-bit product of ``codewords`` and a
stored row count R = N / C, and the frame check is made at 28 bits. The
region credit returns when the carrier has sent the region's last codeword to
its encoder, or at once when the grant is rejected for any reason but a
missing credit.

``u_packer`` packs the packets of the current region into codewords by the
rules of the interface specification, section Packing, and sends each
codeword to the encoder as 64-bit words. It starts a codeword only when the
metadata queue in ``u_ilv_wr`` has room, so at most three codewords are
inside the encoder. The coded words come back on ``enc_in_*``, ``u_ilv_wr``
aligns each column to a word and writes the free half, and ``u_ilv_rd``
reads the other half and gathers each symbol's bits for ``u_mapper``.

Every link between the top and a partition is registered at both ends, next
to the pins. The packet and region links therefore carry credits, and
``cfg_*`` has one access outstanding at a time.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - clocks
   * - ``clk``
     - port ``clk``
     - 1.000 ns
     - the core logic at both levels
   * - ``axil_clk``
     - ``u_clkdiv``, ``clk`` divided by 2
     - 2.000 ns
     - ``u_axil``
   * - ``axil_aclk``
     - output port ``axil_aclk``, ``axil_clk`` forwarded
     - 2.000 ns
     - reference for the AXI4-Lite port delays
   * - ``rx_clk``
     - port ``rx_clk``
     - 1.250 ns
     - the pass-through stages

``axil_clk`` is a generated clock on the clock buffer after the divider
flop, because a generated clock on the flop's own output stops the tree
builder. Its rising edges fall on rising edges of ``clk``, so the two are
timed together, and a path between them gets one ``clk`` period.
``axil_aclk`` is a generated clock on the output port. ``rx_clk`` is
asynchronous to both. No logic joins the pass-through to the rest of the
design, so it needs no clock groups.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - checked
   * - ``func``
     - 0
     - 0
     - as above
     - setup and hold at the slow and fast corners
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``rx_clk`` at 10 ns, ``u_axil`` on ``clk``
     - setup and hold at the slow and fast corners
   * - ``capture``
     - 0
     - 1
     - ``clk`` and ``rx_clk`` at 10 ns, ``u_axil`` on ``clk``
     - hold at the slow and fast corners

With ``test_mode`` at 1 the divider is bypassed, so ``u_axil`` and
``axil_aclk`` run on ``clk``, and every clock gate is open. The ``capture``
mode exists for the hold paths between the AXI4-Lite flops and the core
flops. In ``func`` the divider's flop is clocked early by the divided
clock's own latency, so that the AXI4-Lite flops meet the core registers.
In test mode ``clk`` reaches the AXI4-Lite flops through the select's
``B1`` input instead, which the tree builder cannot balance, because the
flow's mode holds ``test_mode`` at 0 and the select's ``B1`` arc is off.
The tree stage therefore takes ``B1`` from the net on its path from the root
whose arrival, with the select and the ``axil_clk`` tree below it, meets
the core registers' mean, and removes the delay buffers below that net.
``shift`` cannot see the data paths between the two, because it holds
``scan_en`` at 1. The flow repairs hold in its own mode only (``test_mode``
at 0, ``scan_en`` free), so the hold of ``shift`` and ``capture`` between
the AXI4-Lite and core flops rests on that balance. ``capture`` takes the
periods and uncertainties of ``shift``. Setup in capture is met by the
10 ns period.

Resets
------

What each reset does alone, its minimum length and the state of the ports
during it are given in the interface specification, section Clocks and
resets. The implementation is as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - path to the logic
   * - ``rst_n``
     - ``clk``
     - two synchronizer stages in the strip, a register for each partition
       that drives its ``rst_n``, then the partition's pin register and one
       more stage, five stages in all. The top's own units get a pipeline of
       the same depth.
   * - ``axil_aresetn``
     - ``axil_clk``
     - two synchronizer stages beside ``u_axil``
   * - ``rx_rst_n``
     - ``rx_clk``
     - two synchronizer stages beside the first pass-through stage

Every flop that needs a reset takes it synchronously, because the ASAP7 scan
flops have no asynchronous reset. Only the first stage of a synchronizer
sees a raw reset pin, and every clock must run during its reset. The core
units of both levels leave reset on the same edge, so a transfer or a frame
strobe in the first cycle after the reset is taken by all of them.

The divider is held while the core domain is in reset, so ``axil_aclk``
stops low and ``u_axil`` sees no edge during a core reset. A flag in the
``clk`` domain is set by the core reset and holds ``AWREADY``, ``WREADY`` and
``ARREADY`` low until ``u_axil`` has seen the reset. ``u_axil`` then ends the
access that the reset caught with SLVERR at its first edge after the reset,
as the interface specification gives, and the flag clears one core cycle
later. The ready outputs are therefore low at the first ``axil_aclk`` edge
after the reset, although ``u_axil`` itself had no clock during it. A write that the reset caught is
dropped by ``u_axil`` and never reaches the core after the reset.

After a core reset alone, the packet engine reloads its packet credits and
the scheduler its region credits while ``pkt_tready`` and ``grant_tready``
are low, and the encoders are reset with ``rst_n``. These are integration
rules, stated in the integration notes (Focsani-DLFB integration, section
Resets).

Rates
-----

Inside a frame the single lane carries one symbol a cycle, so a carrier
sends 1 GBd. A frame is followed by a gap of at least 16 cycles before the
next strobe can start one (the interface specification, section Frames). The
gap is the only loss, so frames of 1,600 cycles or more keep the rate above
990 symbols per lane per 1,000 cycles, the specification's goal for the
sustained workload.

Block read and write time
~~~~~~~~~~~~~~~~~~~~~~~~~

The mapper reads R = N / C rows of a block in R / ``LANES`` cycles, R
cycles at one lane. The table keeps the other lane counts for comparison.
The writer takes at most one coded word a cycle and writes C x W whole
words, with W = ceil(R / 64), so a normal block takes 1,014 to 1,020
cycles to write and a short block at most 264.

.. list-table::
   :header-rows: 1

   * - modulation
     - C
     - normal R
     - normal words
     - short R
     - short words
     - short read, cycles at 1, 2, 3 lanes
   * - QPSK
     - 2
     - 32,400
     - 1,014
     - 8,100
     - 254
     - 8,100, 4,050, 2,700
   * - 16-QAM
     - 4
     - 16,200
     - 1,016
     - 4,050
     - 256
     - 4,050, 2,025, 1,350
   * - 64-QAM
     - 6
     - 10,800
     - 1,014
     - 2,700
     - 258
     - 2,700, 1,350, 900
   * - 256-QAM
     - 8
     - 8,100
     - 1,016
     - 2,025
     - 256
     - 2,025, 1,013, 675
   * - 1024-QAM
     - 10
     - 6,480
     - 1,020
     - 1,620
     - 260
     - 1,620, 810, 540
   * - 4096-QAM
     - 12
     - 5,400
     - 1,020
     - 1,350
     - 264
     - 1,350, 675, 450

A block is written into a half while the block ahead of it is read from the
other, so its write must end within that block's read time, or the mapper
runs dry inside a frame. At one lane the shortest read of a normal block is
5,400 cycles (4096-QAM), and every short block is written in at most 264
cycles against a read of at least 1,350, so only a normal block after a
short one can break this. A short block is read in 16,200 / (C x ``LANES``)
cycles, which is below 1,020 exactly when C x ``LANES`` is 16 or more. The
block-order rule therefore rejects a normal block after a short one with
C x ``LANES`` above 12 (reason 4 in the interface specification, section
Grants and regions). At one lane C is at most 12, so the rule rejects no
grant, and its tightest case is a normal block after a short 4096-QAM block.
That short block is read in 1,350 cycles, which leaves 330 cycles for the
staging reads and for gaps in the encoder's output. At two lanes the rule
would reject a normal block after a short block of more than 6 bits per
symbol.

Packet credits
~~~~~~~~~~~~~~

The credit round trip, from a beat leaving a carrier's buffer to the next
beat arriving there, is 8 cycles when the engine answers a credit in the
next cycle (the interface specification, section Packet port). With two
credits a carrier can take one beat every 4 cycles, 128 bits a cycle. The
packer sends at most 64 bits a cycle to the encoder, one beat every 8 cycles,
so the credits never limit the packer.

The payload of 4096-QAM at rate 9/10 is 12 x 0.9 = 10.8 bits a cycle at one
lane. The packer's 64 bits a cycle is 5.9 times that, and a normal codeword
of 912 words is packed in well under the 5,400 cycles in which its block is
read. The eight carriers together need 86.4 bits a cycle of the stream's
512.

Each packet starts a new beat and carries a 2-byte header, so small packets
use the credits poorly. A one-beat packet of L bytes fills L + 2 bytes of
its region every 4 cycles at most. A 4096-QAM rate 9/10 region needs 1.35
bytes a cycle at one lane, so one-beat packets shorter than 4 bytes cannot
keep such a region at its symbol rate. The frame then stalls and the carrier
counts it in ``MISSED``.

Padding and region credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a region runs out of packets, each codeword takes ``PAD_TIMEOUT`` cycles
of waiting and ceil(K / 64) cycles of sending, at most 255 + 228 = 483
cycles for a short block at rate 9/10. That is well within the 1,350-cycle
read of a short 4096-QAM block at one lane. A normal block at rate 9/10
takes at most 255 + 912 = 1,167 cycles against a read of at least 5,400.
Any ``PAD_TIMEOUT`` therefore keeps the frame fed.

A region holds at least one codeword, whose read takes at least 1,350
cycles. The round trip from a finished region to the next descriptor in the
queue is a few tens of cycles, so the four region credits keep the packer
supplied even with regions of one short codeword.

Memories and the interleaver
----------------------------

Each partition has eight ``fakeram_256x64`` macros (256 words of 64 bits,
16.72 x 42.0 um, single port, registered read, every pin on the west edge on
M4). Banks 0 to 3 form half A and banks 4 to 7 half B, 1,024 words each.
One half is written while the other is read, and blocks alternate between the
halves from reset, A first. The writer starts a block only into a free half,
and a half is freed once the last read of its block has been made.

The interleaver has C columns and R rows. Column j starts on a word boundary
and takes W = ceil(R / 64) words, and word w of column j, which holds rows
64w to 64w + 63 with row 64w + b in bit b, is global word g = j x W + w. It is
stored in bank g mod 4 of the half at address g div 4, so consecutive words
of a column go to different banks. Rows from R up to 64W are written as 0,
because the SRAM has no write mask and ``u_ilv_wr`` writes only whole words.
The largest layout, 4096-QAM and 1024-QAM normal blocks, needs 1,020 of the
half's 1,024 words.

The mapper takes one row a cycle (``LANES`` rows), bit r mod 64 of each
column's current word for row r. For each column ``u_ilv_rd`` holds the
current word, the next word and a staged word, 3 x 12 x 64 flops. A full
word lasts 64 / ``LANES`` cycles, 64 at one lane, and refilling the next word
of all 12 columns takes 12 reads, so one read a cycle is enough inside a
block. At a block boundary this fails. The last word of a column can hold as
few as 6 rows (a short 4096-QAM block), 6 cycles at one lane, less than the
12 reads and 2 cycles of latency that the next block's first words need.
Word 0 of every column of the next block is therefore read into the staged
words as soon as that block has been written, and a block can be read from
the cycle after its last write. The mapper then crosses the boundary without
a gap. At one lane a block boundary always falls between two cycles, and
each symbol takes the modulation and scale of its own block. The gather
carries a block, modulation and scale per lane, which is needed only at two
lanes or more, where a boundary can fall inside a cycle (a short 256-QAM
block has 2,025 rows).

A read started in cycle t has its data in cycle t + 2. The macro's
clock-to-output is 240 ps (218 ps in its Liberty plus the 10% derate), and
only the bank multiplexer and wire follow it before the column word flops,
about 700 ps at the slow corner. The gather starts from those flops. Each
bank has its own input registers (74 bits of ``ce``, ``we``, address and data)
next to its pins, because the macro inputs need about 58 ps of hold at every
corner (50 ps in its Liberty plus uncertainty), which the hold repair then
builds on a short local path. The kit's simulation model ORs each write into
the old word, so the project's simulations use a corrected model.

Floorplan
---------

::

     north pins: pkt, grant, axil, frame_strobe, clk, rst_n, scan
    +--------------------------------------------------------------+
    | strip: u_pkt_in  u_grant  u_axil  u_strobe  port buffers      |
    |  [carrier 0] | [carrier 2] | [carrier 4] | [carrier 6]        |
    |== mid channel: stage 1 ==|== stage 2 ==|== stage 3 ==|=======|
    |  [carrier 1] | [carrier 3] | [carrier 5] | [carrier 7]        |
    +--------------------------------------------------------------+
     south pins: groups of carriers 0 to 7, west to east
     west: rx_clk, rx_rst_n, rx_in        east: rx_out

The die is a 3:2 rectangle, planned at about 520 x 347 um (180,440 um2). The
eight partitions stand in two rows of four, each planned at about 120 x 153
um. The first placement (runs top-place-1 and carrier-place-2) gave
partitions of 127.9 x 162.5 um and a die of 551.7 x 367.7 um, because the
partition synthesized to more cells than estimated. Column j holds
carrier 2j in the north row and carrier 2j + 1 in the south row, so both
carrier groups of a column lie directly below it on the south edge, in
carrier order.

The RTL was first frozen at commit bd6e565 with two lanes. The second
freeze, at commit d82a46c, sets ``LANES`` to 1 on the sizing rule's
measurement and changes nothing else in the RTL. After it, an RTL change
needs a reason from a report, a review or a failing test. The outline of
the first freeze is the ceiling of both levels' limits. The outline at the
second freeze follows from the one-lane netlist (section Sizing) and, at
the top, from the partition's abstract and the track budget below, and must
fit inside it:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - size
     - source
   * - partition, first freeze (ceiling)
     - 128.304 x 162.540 um (20,855 um2), 52% utilization at placement,
       55.4% in the finished layout
     - run carrier-route-4
   * - die, first freeze (ceiling)
     - 553.392 x 368.820 um (204,102 um2), aspect 1.5, channels 9.936 um
       across and 10.260 um upright
     - the top's floorplan on the abstract of run carrier-route-4
   * - partition, second freeze
     - 126.576 x 160.380 um (20,300 um2), 51.8% at floorplan, 52% at
       placement
     - run carrier-place-3
   * - die from the track budget
     - 552.528 x 368.280 um (203,485 um2) on the one-lane abstract, aspect
       1.500, upright channels 11.664 um, mid channel 11.880 um, strip
       30.780 um, west and east margins 5.616 um, south margin 4.860 um
     - run top-grt-6

The strip along the north edge holds all top logic but the pass-through. The
west, east and south margins of about 5 um hold port buffers. The three
pass-through stages sit in the mid channel over the middle of columns 0, 1
and 2 (69, 207 and 345 um from the west edge in run top-grt-6), between the
crossings of the mid channel with the upright channels. At a crossing the
links of a column's partitions and the clock branches would turn, so no
stage and no route along a channel is planned there. Each stage fence is
sized for its cells at a density of 0.45.

Every route of the top is planned from its pins:

* A north-row partition's links run from the strip straight into its north
  edge.
* A south-row partition's links leave the strip from a column buffer
  straight above their pins, cross the north-row partition on M7 and drop
  into the mid channel onto their pins. They cross the mid channel and never
  run along it. Its outputs return to the strip the same way.
* A north-row partition's carrier group runs from a buffer in the mid
  channel directly under each of its pins to a buffer in the south margin
  directly over the port, across the south-row partition on M7, and turns
  on M6 over that partition into its half of the column's south pins. The
  wire between the two buffers is kept from repair, whose buffers would
  stand in an upright channel half way up the south row.
* The pass-through runs from the west pins along the mid channel through the
  three stages to the east pins, on M2, M4 and M6 in the channel and on M6
  over the edges of the partitions beside it.
* Nets between partitions of different columns, the scan links, cross the
  upright channels.

The track budget counts, by query of the netlist, the nets that each region
must carry in its direction, and, by query of the floorplanned database,
the tracks of each layer in that direction that the partitions'
obstruction, the supply shapes and global route's reserve (25% of M2 and M3
in the strip, none on M6, 10% elsewhere) leave. A supply shape blocks a
track wherever it crosses the region, since a straight run cannot pass it.
The outline sizes the mid channel for the pass-through, the upright
channels for the nets between columns, and the strip for its busiest cut
and its cells (cell area after the clock tree, 1.7 times the synthesized
area in run top-grt-3, at the placement density), each at 80% of the
tracks. For the mid channel and the strip these are the tracks that the
grid leaves (79% of M2, 64% of M4 and 95% of M6 across the mid channel of
run top-grt-4), and elsewhere the ideal tracks. The mid channel stops at
the 12 um limit and the die at the outline's area limit. The aspect ratio
then gives any extra width to the upright channels, up to 12 um, and any
extra height to the strip. ``make top-budget`` prints the budget of the
floorplanned top (flow/top/track_budget.tcl).

.. list-table:: Track budget of the floorplan of run top-grt-6 (``LANES`` = 1 abstract)
   :header-rows: 1

   * - region
     - nets
     - direction
     - free tracks (M2, M4, M6 across; M3, M5, M7 upright)
     - use
   * - strip, busiest cut between columns, with half the north pins
     - 978
     - across
     - 475, 378, 452 (1,305)
     - 75%
   * - mid channel, pass-through cut
     - 516
     - across
     - 217, 143, 177 (537)
     - 96%
   * - mid channel, one column, links and carrier group crossing
     - 794 to 802
     - upright
     - 2,991 to 2,998, 2,200 to 2,207, 1,692 to 1,696 (6,883 to 6,901)
     - 12%
   * - over a north-row partition, the south row's links
     - 629 to 637
     - upright
     - M7 1,613
     - 39%
   * - over a south-row partition, the north row's carrier group
     - 165
     - upright
     - M7 1,613
     - 10%
   * - over a south-row partition, both carrier groups turning
     - 330
     - across
     - M6 1,866
     - 18%
   * - south margin, one column
     - 330
     - across
     - 101, 71, 67 (239)
     - 138%
   * - upright channel, nets between columns
     - 24
     - upright
     - 273 to 277, 201 to 204, 154 to 156 (628 to 637)
     - 4%

The mid channel holds the pass-through only at its 12 um limit, and then
at 96% of its tracks, because its M4 loses 36% of its tracks to the vias
from the rails to the M5 straps, and its M2 and M6 lose more to the rails
and the straps' stacks. The rest runs on M6 over the edges of the
partitions beside it, where M6 is 18% used at most. The one-lane
partition is 1.7 um narrower and 2.2 um lower than the two-lane one, and
the outline gives the height to the strip, which at 30.8 um runs its
busiest cut at 75% of its tracks, within the budget's 80%. The via arrays
at the 2.7 um strap pitch leave 1,613 free M7 tracks over a partition, and
the south row's links use 39% of them. Each array has at most eight rows
of cuts, so that its M6 pads stay within the kit's maximum M6 width of
0.64 um: an array the width of the 0.96 um M8 strap gave pads 0.912 um
tall and 1,891 M6.W.2 markers on 415 of the die's 2,072 windows in the
sign-off of run top-route-5; with eight rows the tallest M6 supply shape
of the floorplan is 0.600 um (floorplan of the netlist of run top-grt-22,
its drop not yet measured). The south margin cannot turn the
carrier groups, so they turn on M6 over the south-row partitions, as
planned above. The upright channels carry little, and take their width
(11.7 um) from the 3:2 outline.

The layer budget (``make top-budget``, flow/top/layer_budget.tcl) splits
the pass-through between the mid channel and M6 beside it, and counts the
layer changes of the south row's links and the strip's own wiring. The
channel takes the pass-through at the budget's 80%, and the rest runs on
M6 over the partitions within two channel heights (23.8 um) of its edges,
where the router gives half of the free tracks, as the layer above the
partitions' M5 obstruction. A south-row partition's north-edge pins stand
in runs on every second M5 track, up to 6 in one 0.57 um routing cell,
and each link changes from M7 to its pin in the two rows of routing cells
above it. The strip's own nets, those with every pin in the strip or on
the north edge, are counted on the placement at every 10 um of x.

.. list-table:: Layer budget of the floorplan and placement of run top-grt-6
   :header-rows: 1

   * - region
     - nets
     - direction
     - free tracks
     - use
   * - mid channel, pass-through
     - 429 of 516
     - across
     - M2 217, M4 143, M6 177 (537)
     - 80%
   * - M6 over the partitions' edges, one column
     - 87
     - across
     - 146 south, 141 north (287)
     - 30%
   * - south row's links over the north row, busiest routing cell
     - 6
     - down
     - M7 7 over the north-row partition
     - 86%
   * - layer changes of the south row's links, busiest routing cell
     - 6
     - down
     - M6 17 in the two rows above the pins
     - 35%
   * - strip, its own nets at the busiest cut (x = 300 um)
     - 893
     - across
     - M2 475, M4 378, M6 452 (1,305)
     - 68%

Global route already runs part of the pass-through on M6 over the edges
(885 of the channel's nets carry more than 10 um of it there in run
top-grt-7). Held back over the whole channel, M6 pushed the pass-through
out of the stage fences as well, and global route did not converge (run
top-grt-10), because every pass-through net ends in a fence and at any x
inside a fence the nets into the registers east of x and out of the
registers west of x cross it, about 516 in all. Kept free only in the two
rows where the links change layer, it did not keep the links on M7 (run
top-grt-11). The busiest routing cell of a partition's north edge, in the
pin runs of its west third, has 6 links over 7 M7 tracks of the north-row
partition (86%, over the budget's 80%), and 1 to 3 tracks in the columns
of the grid's via arrays. The links that do not fit there run down the
upright channel beside the partition on M5, or round through the south
row (13 links, run top-grt-12). Pins spread evenly along the partition's
north edge would bring the busiest cell to about 3 links.

.. list-table:: Top pins, ``LANES`` = 1
   :header-rows: 1

   * - edge
     - groups
     - pins
     - layer
   * - north
     - ``pkt_*`` (610), ``grant_*`` (74), ``axil_*`` (114), ``frame_strobe``,
       ``clk``, ``rst_n``, scan (22)
     - 823
     - M5
   * - south
     - eight carrier groups of ``enc_out`` (72), ``enc_in`` (67) and ``sym``
       (26), carriers 0 to 7 west to east
     - 1,320
     - M5
   * - west
     - ``rx_clk``, ``rx_rst_n``, ``rx_in_*``
     - 516
     - M4
   * - east
     - ``rx_out_*``
     - 514
     - M4

The south edge carries a pin every 0.38 um, one every eight M5 tracks. Each
further lane adds 25 pins to each carrier group. The west and east pins
take every second M4 track, centred on the mid channel, and span 148 um, so
they face the edges of the partitions beside the mid channel too. Each
receive port's buffer is moved to its pin once global placement is done,
before the placement's repair buffers the wire to its stage. Left where
global placement put them, 677 of the 1,028 stood more than 50 um from
their pins beside the stage fences (run top-grt-5), and drove the wire to
the pin themselves.

Inside a partition the packer, ingress and registers sit in the north band
next to the top-facing pins. The eight SRAMs stand in the middle in two rows
of four, half A (banks 0 to 3, west to east) above half B (banks 4 to 7),
and form two pairs of columns. Banks 0, 2, 4 and 6 are mirrored (MY), so
their pins face east, and banks 1, 3, 5 and 7 stand in R0 with their pins
west, so the two columns of a pair face one shared 21.6 um channel. A
channel holds the input registers of its four macros (74 each) and the
first levels of the read multiplexer, whose gates that join the two
channels' partial results stay at the channels' edges. The repair after
the last global route buffers their nets, which leave the array through
the south band (run carrier-grt-4). The pairs stand back to back, 2.16 um
apart, which is the two macros' keep-outs, and the 10.8 um gap between the
rows is the array's only east-west path. Each SRAM is clocked from the
clock of the gate above its input registers, so it captures address and
data a gate and subtree delay before those registers launch, and its inputs
need few hold buffers. The array is 112.2 um wide and 94.8 um high and is
centred across the 124.4 um core. The SRAMs block M1 to M4, so only M5
crosses them, north to south. The write side (``u_ilv_wr``), the column
word queues, the gather, the mapper lanes and the south port registers sit
in the south band next to the south pins, because the write side takes the
encoder's returning words from ``enc_in_*``. The packer's 64-bit stream to
``enc_out_*`` crosses the array on M5.

The height outside the array is split between the bands by their
synthesized cell area, and the south band's share is rounded up to the next 2.16 um step
(eight rows, on the M4 track grid) rather than to the nearest. Its word
queues and gather need more wire per cell than the north band's logic, and
global route finds its busiest cells there.

The array's geometry follows from a track budget, which you can repeat on
any placed or routed partition with ``scripts/track_budget.tcl``. It finds
the SRAMs, the strips beside them and the row gap by query and counts, for
each region, the free tracks (those not under a supply wire or within a
wire and spacing of one) against the nets that need them. The nets that
have pins inside the array's height on both sides of an SRAM column can
only cross in the row gap, on M2 and M4. The nets that leave a channel
through its north or south end need its M3 and M5 tracks. The nets that
cross the middle of a row of SRAMs north to south need M5 over the SRAMs or
M3 and M5 beside them. Global route leaves 80% of M2 and 85% of M3 to M5
(the reductions set before the partition's global route), and a region is
planned to need at most 80% of its raw tracks.

.. list-table:: Partition track budget at global route (runs carrier-grt-1 before and after)
   :header-rows: 1

   * - region
     - layers
     - before: four channels of 10 um, gap 8.64 um
     - after: two channels of 21.6 um, gap 10.8 um
   * - row gap, east to west
     - M2, M4
     - 372 tracks, 308 nets (83%)
     - 465 tracks, 338 nets (73%)
   * - busiest channel end
     - M3, M5
     - 455 tracks, 180 nets (40%)
     - 926 tracks, 330 nets (36%)
   * - pins in the busiest channel (cells and SRAMs)
     - M1 to M4
     - 3,745 in 10 x 92.6 um
     - 5,280 in 21.6 x 94.8 um
   * - across a row of SRAMs, north to south
     - M3, M5 (M5 alone over the SRAMs)
     - 4,028 tracks, 600 nets (15%)
     - 3,844 tracks, 614 nets (16%)

In the earlier array 308 nets had to cross in the gap, which has 372
free tracks, 305 after global route's reduction. The overflow went round the
array through the top of the south band, where it met the channel ends and
the SRAMs' pin edges, and that is where run carrier-route-4 kept its router
violations, shorts and DRC markers. The pairs take the crossing out of
every column but the middle one and halve the channel ends. The crossing
there stays at about 340 nets, since every read-data bit is selected from
both pairs and the write data goes to both, so the gap is raised to 10.8 um
(465 free tracks). A taller gap takes its height from the bands, and at 12.96 um
the south band overflowed in its read side. At 8.64 um the pairs left the
gap more crowded than before (366 global-route cells at 90% use or more,
against 307 with four channels and 137 at 10.8 um). Over the SRAMs the M5
straps leave 303 of the 348 M5 tracks of each macro.

The partition's own logic outside its units goes to the band of the units
and pins that it connects to, so the encoder input buffer goes south and
the output skid register stays north. Every port register, the ones
behind a synchronous reset gate included, is placed next
to its pin before global placement and held there while the logic behind
it is placed, and each port buffer is moved to its pin afterwards. The
scan chains are stitched again in the final flop order, so that no port
register drives a scan link across the partition.

.. list-table:: Partition pins, ``LANES`` = 2
   :header-rows: 1

   * - edge
     - groups
     - pins
   * - north
     - ``clk``, ``rst_n``, ``frame_start``, ``pkt_*`` (535), ``rgn_*`` (39),
       ``cfg_*`` (50), scan (18)
     - 645
   * - south
     - ``enc_out_*`` (72), ``enc_in_*`` (67), ``sym_*`` (51)
     - 190

The partition's pins are on M5. The pin placer puts the north edge's pins
in runs on every second M5 track (0.096 um) between the M5 straps, across
the whole edge (run carrier-route-3).

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - signals, M1 and M2 rails
     - signals in the strip, channels and margins
   * - M3, M4
     - signals, blocked over the SRAMs
     - signals in the strip, channels and margins
   * - M5
     - signals, straps 2.7 um apart, macro grid, pins
     - signals in the strip, channels and margins
   * - M6
     - not used
     - east-west wiring and the pass-through, also over the partitions
   * - M7
     - not used
     - north-south wiring, also over the partitions
   * - M8, M9
     - not used
     - power mesh only

A partition owns M1 to M5 under its outline, power included. Inside it,
wires cross the SRAM array east to west only in the row gap, on M2 and M4,
and north to south on M5 over the SRAMs and on M3 and M5 beside them. A
channel's wires leave it at its ends on M3 and M5. Every crossing of a
rail with a strap holds a via stack from M2 to M5, so the straps also take
M3 and M4 room, about 4% of M3 and 6% of M5 at the 2.7 um pitch against
the 5.4 um pitch before (run carrier-grt-1). The top routes
over a partition on M6 and M7 only, without buffers, and places its buffers
in the strip, the channels and the margins. Signals from the strip to the
south row cross the north row on M7, and the carrier groups of the north row
cross the south row on M7 and turn on M6 over it. Over a partition M7 keeps
10% in reserve at global route, not the platform's 25%, because no cell
stands below it and the south row's links need 37% of its free tracks
there. The supply stacks to the partitions' straps take about 5% of M7 and
25% of M6 over a partition. The clock tree's branches route on M4 to M7,
its leaves on M2 to M7. Held to M6 and M7, the rx_clk branches along the
mid channel found its M6 full and left it (run top-grt-5). M6 keeps no
reserve at global route, since no pin of the top is on it. The track
budget in the floorplan section gives each region's nets against its
tracks.

Timing plan
-----------

Setup uncertainty is 3% of each period (30, 60, 37.5 ps, and 300 ps in the
10 ns test modes) and hold uncertainty is 8 ps. Timing uses 5% OCV on cells
and nets, early and late, and 10% on the SRAMs, whose Liberty is typical
only. SLVT cells are at most 25% of the cells at each level. The partition's
registers at the ends of port paths that come within the tree stage's setup
margin are SLVT from the tree stage on, because a register's
clock-to-output or setup time is most of what a port budget can miss by.
Run carrier-grt-7 swapped 219 of them, and SLVT cells were 18.8% of the
cells in run carrier-route-5 before. Long paths are
cut in the RTL before the flow is tuned, with about 12 to 15 gate levels
between flops.

Port budgets count from the mean clock arrival at the registers. A path
through a top pin then has the period, less the budget outside and the setup
uncertainty.

.. list-table:: Top paths at the slow corner
   :header-rows: 1

   * - path
     - budget
   * - ``pkt_*`` pin to the first flop in the strip, or back
     - 1000 - 400 - 30 = 570 ps
   * - ``grant_*`` and ``frame_strobe`` pin to the strip, or back
     - 1000 - 500 - 30 = 470 ps
   * - ``axil_*`` pin to ``u_axil``, or back, against ``axil_aclk``
     - 2000 - 1000 - 60 = 940 ps
   * - partition flop to an ``enc_out<k>_*`` pin, or ``tready`` back
     - 1000 - 400 - 30 = 570 ps
   * - ``enc_in<k>_*`` pin to the partition flop, or ``tready`` back
     - 1000 - 450 - 30 = 520 ps
   * - partition flop to a ``sym<k>_*`` pin (about 180 um of M7 from the
       north row)
     - 1000 - 450 - 30 = 520 ps
   * - ``rx_in_*`` pin to the first stage (about 70 um), last stage to
       ``rx_out_*`` (about 207 um)
     - 1250 - 550 - 37.5 = 662.5 ps
   * - pass-through stage to stage (about 138 um)
     - 1250 - 37.5 = 1212.5 ps
   * - top flop to partition flop, or back (up to about 350 um)
     - 1000 - 30 = 970 ps, about 250 ps used

The top-to-partition estimate is a clock-to-output of about 60 ps, four
buffered segments of about 90 um of M7 at about 35 ps each, and about 50 ps
from the partition pin to its register with setup. The rest of the 970 ps
covers the skew between the top's tree and the partitions' own trees. The
top's ``clk`` tree is balanced against the partitions' insertion delay as
their views give it.

The partitions are signed off on their own. On the links to the top, a
partition keeps 150 ps for its side of a port, which covers the port flop's
clock-to-output or setup, its port buffer, and the port flop's offset from
the mean clock arrival (at most 30 ps), so a link port has 1000 - 30 - 150 =
820 ps outside. The encoder and symbol pins reach the top's south pins
through wire alone, so the top keeps 150 ps for that wire and its port
buffer, and the partition sees the top's own budget plus 150 ps outside. The
first placement showed why: the encoder streams' ``tready`` and ``tvalid``
enable about 70 flops each inside the partition and cannot do it in 150 ps.
Every budget holds in every mode and has a minimum of 0, except on the link
inputs. Their earliest arrival is the clock-to-output of the top flop that
drives them (38 ps at the fast corner), taken as 40 ps. With a minimum of 0
and 5% OCV on a clock tree of about 450 ps, a link input would have only
about 20 ps at the slow corner between its hold and setup checks.

.. list-table:: Budgets through a partition port
   :header-rows: 1

   * - path
     - outside the partition
     - inside the partition
   * - link between a top flop and a partition pin
     - 820 ps
     - 150 ps
   * - ``enc_out_*``, both directions
     - 400 + 150 = 550 ps
     - 1000 - 30 - 550 = 420 ps
   * - ``enc_in_*``, both directions
     - 450 + 150 = 600 ps
     - 370 ps
   * - ``sym_*``
     - 450 + 150 = 600 ps
     - 370 ps

A carrier group's estimate is a buffer in the mid channel, the unbuffered M7
wire across the south row (153 um, about 1.9 kohm and 22 fF, about 20 ps)
and the port buffer at the south edge.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF at both
levels. ``scan_en`` and ``test_mode`` are held by case analysis in every
mode. The flow's own mode leaves ``scan_en`` free so that the shift paths
get hold repair, and frees ``test_mode`` for the placement's design repair.
In the partition, both nets are rebuilt as planned buffer trees once
placement is done and before the clock tree, because the repair's own tree
on ``scan_en`` read 409 ps at 481 SE pins of ``u_ilv_rd`` after routing,
against the 320 ps limit (run carrier-route-4). Each tree has a buffer at
the pin, a trunk with one root in each band (north of the SRAM array,
inside it and south of it, so that no net spans two bands), and below each
root, clusters of at most 32 SE pins within 24 um, each behind a
``BUFx4``. The trees are marked don't-touch, so the clock tree, every
repair and the ECO keep them as built.

A partition's ``scan_in`` ports drive only SI pins, which the floorplan check
confirms on the placed layout. With ``scan_en`` low, no SI pin reaches its
flop's output, so in the functional mode the scan inputs have no path, and
their setup checks are false paths there. Their hold checks stay, and the
shift mode times them at 100 MHz. Without the exception, the hold buffers
that the shift mode needs at the fast corner would fail the at-speed setup
check of the 820 ps link budget at the slow corner.

The frame strobe is registered in the strip (cycle 1), at the partition's
pin (cycle 2) and in ``u_ilv_rd`` (cycle 3), the same number of stages for
every carrier, so it reaches every mapper within four core cycles. The
first symbol then leaves the partition's output registers in cycle
``SOF_LATENCY``.

The flag that holds the AXI4-Lite ready outputs low is a ``clk`` flop that
drives ``axil_*`` outputs timed against ``axil_aclk``. Launched on a ``clk``
edge between two ``axil_clk`` edges, it would have 1 ns less the 1.0 ns
output budget, which is nothing. The flag therefore changes only on the
``clk`` edges at which ``axil_clk`` rises, and its paths to those ports carry
a two-cycle multicycle exception with that reason beside it.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's ``clk`` tree is built by the flow's tree builder from the
pin with ``BUFx12_ASAP7_75t_L``, register clusters of at most 16 sinks
within 20 um, clock gates in pairs within 20 um, and buffers kept off the
SRAMs. Global route keeps the clock on M3 to M5, and the tree's wires are
estimated on M3, the most resistive of the three. The flow's own steps then
shape it:

#. Each SRAM gets a clock buffer at its clock pin, fed from the net one
   level above the clock gate of its input registers. It captures address
   and data a gate and subtree delay before those registers launch, which
   covers most of its 58 ps of hold.
#. Every clock net whose slowest input reads over 45 ps at the slow corner
   is split. Its loads are grouped (at most 12 within 15 um), the group
   nearest the driver stays, and each other group gets a clock buffer among
   its loads, with a repeater halfway when it lies more than 25 um away. A
   clock gate or the clock pin gets one buffer beside it.
#. The registers on port paths get leaves of their own, a twin of the leaf
   buffer that they shared.
#. Every leaf is delayed by ``BUFx4`` buffers toward the 90th percentile of
   the leaf means at the slow corner, and its buffer is then sized among
   the clock buffers to bring its mean nearest that target without passing
   45 ps of slew. The port leaves are brought to the mean of all registers
   instead, since the port budgets count from it.
#. After setup repair, a port leaf whose register still misses setup from
   an input pin is clocked later, by at most 30 ps after the mean.

The sign-off limit on clock pins is 60 ps at the typical corner. The tree
is built to meet it at the slow corner, where slew is highest, with a
target of 45 ps there for the routed wires to grow into. The flow reports
the slew at every input pin of the tree (buffers, gates, register and SRAM
clock pins) at both of its corners after the tree and after global route.
The target does not yet hold at global route: the tree that read 75 ps at
most on its M3 estimate read 98 ps at the slow corner with global-route
wires (run carrier-cts-3), at the inputs of the buffers that split long
nets.

The port registers sit at the mean because the port delays count from the
register whose arrival is nearest it. A register behind a link input then
has 1000 - 820 - 30 ps at the slow corner for its setup time, its path from
the pin, and the difference between the reference register's late arrival
and its own early arrival. With 5% of variation early and late on a tree of
insertion L, and no common path credited against a reference pin, that
difference is the register's offset from the mean plus about 0.1 L. At an insertion of about
450 ps the variation alone takes 45 ps of the 150 ps that the partition
keeps for its side of a port, and a register clocked 20 ps early (run
carrier-route-4) lost 20 ps more. The leaves are balanced to the 90th
percentile rather than the latest leaf for the same reason: every 10 ps of
insertion costs 1 ps on every port path. The leaves past the target are the
gated leaves of the SRAM input registers, which launch into SRAMs clocked
earlier. The ``frame_start`` register (a buffer and a synchronous reset gate
from its pin) still misses at the mean, so the last step may clock its leaf
up to the 30 ps of offset that the 150 ps allows.

Top clock tree
~~~~~~~~~~~~~~

The tree builder builds the top's ``clk`` tree for the top's own registers
from ``BUFx12`` buffers, with the partitions' clock pins taken off the net
first. Otherwise it would put them on a tree of their own and pad the
registers' tree to their load. The tree stage then feeds the partitions
from a branch of its own beside the root. All of its buffers are
``BUFx24``:

.. list-table:: Partition clock feeds
   :header-rows: 1

   * - buffer
     - place
     - drives
   * - branch root
     - beside the tree root in the strip
     - the four column feeds, through repeaters along the strip
   * - column feed
     - strip, at the head of the upright channel east of the column
     - the north-row driver and the channel's first repeater
   * - north-row driver
     - strip, 2 um above the partition's clock pin
     - the pin
   * - channel repeaters
     - upright channel beside the middle of the north-row partition, and
       at its crossing with the mid channel
     - the next repeater, then the south-row driver
   * - south-row driver
     - mid channel, 2 um above the partition's clock pin
     - the pin

A partition's clock pin stands 2.6 um from its east edge, so both pins of a
column lie beside the upright channel east of it (the east margin for
column 3). No wire of a south-row feed below the strip is longer than
90 um, and none crosses a partition. A feed straight down over the north-row partition, which the
top may not buffer, is at least 162.5 um of M7 and gives 67 to 74 ps of
slew at TT, over the 60 ps limit. Each partition's pin arrival plus its
internal insertion delay, read from its slow view, is balanced against the
mean of the top's registers. The root of the top's tree is delayed when
the latest partition comes later, and each earlier partition gets delay
buffers in front of its driver.

``rx_clk`` reaches the three pass-through stages from the west pin. The
tree builder builds its tree, and the tree stage then cuts it above the
first buffers that clock one stage alone and feeds those subtrees from a
trunk of its own along the mid channel:

.. list-table:: ``rx_clk`` trunk
   :header-rows: 1

   * - buffer
     - place
     - drives
   * - trunk repeaters
     - mid channel, from the west pin, at least one every 20 um
     - the centre buffer
   * - centre buffer
     - over stage 2
     - the stage 2 driver and both arms
   * - arm repeaters
     - mid channel, from stage 2 to stage 1 or 3, at least one every 20 um
     - the stage 1 or stage 3 driver
   * - stage drivers
     - centre of each stage's fence
     - that stage's subtrees
   * - spine roots
     - beside each stage's clock gate, in the middle of the fence
     - the two half roots
   * - half roots
     - middle of each half of the fence
     - the half's leaf buffers
   * - leaf buffers
     - middle of each cluster
     - up to 16 gated registers

The receive port registers stand in the first and third stages, about
275 um apart. A trunk tapped in passing from the west pin would leave each
group about 137 um from their mean, about 54 ps at SS, and only 6.5 ps of
the 62.5 ps port skew limit for the stages' own leaves. With equal arms
from stage 2, the two groups come at the same time. The repeaters stand
close because the mid channel's tracks are nearly all taken by the
pass-through. With one every 70 um, global route took the trunk's nets
out of the channel, the one between the arms up an upright channel to the
strip and back, and the arms' inputs read 1,095 ps of slew (run
top-grt-6).

Below each stage's clock gate the tree stage replaces the builder's
subtree with a spine. A root buffer stands beside the gate in the middle
of the fence and drives a buffer in the middle of each half of the fence,
and each of these drives one leaf buffer for each cluster of at most 16
of its half's gated registers (513 in a stage). The registers are split
by x, so each of the 33 clusters is a slice of the fence at most 6 um wide
and as high as the fence (9.7 um), and its leaf wire runs upright on M3
and M5, which the pass-through leaves free. The builder's leaves lay along
the rows, 10 to 16 um wide on M2, which the pass-through fills, and at
global route they left the fences (run top-grt-7). With one root driving
all 33 leaves over 46 um, the far leaf read 83.6 ps of slew at TT at
global route (run top-grt-12). The cut leaves the builder's buffers
between a stage driver and the stage's other sinks (the ungated registers,
and in stage 3 the gate) where the builder put them for its own tree, up
to 100 um away in the channel, so the first of them is moved to the
middle of its loads and those below it are taken off (run top-grt-11).

Stage 2's driver gets delay buffers to match the arms, and every subtree is
then brought to the latest at the slow corner. The tree stage and global
route report the spread of ``rx_clk`` at the receive port registers, the
largest distance of a port register from their mean (late at SS and early
at FF, against 30 ps, the tighter reading of sign-off's port skew rule),
and the worst slew of each tree and at every partition clock pin, and
``make top-clock-typical`` reports the same at TT on the globally routed
top.

The strip is 552 um wide and 31 um high, and the tree builder's H-tree
stops once a region holds 15 sinks or fewer. Its last nets in the strip
therefore drove up to 14 leaf buffers over 50 to 190 um, and global route
took them onto M4 and M5, where the ``clk`` leaves read 168.8 ps of slew
at TT and the strip's registers came 76 ps later on average than the tree
stage estimated (run top-grt-15). The tree stage builds the strip's
``clk`` trees again, below the register tree's root buffer and below each
of the strip's ten clock gates (the packet input and broadcast gates and
the register bridge's eight read-data gates):

* Every long clock wire is first cut into pieces of at most 50 um
  (``repair_clock_nets``). This takes the partition branch's wires along
  the strip from 135 um to 50 um at most. At 70 um the feed of column 0
  still read 72.5 ps at TT (run top-grt-18). At 40 um the repeaters on
  the wires from the ``clk`` pin, with an early version of these trees,
  put the ``clk`` registers 217 ps later, past any tap that the divider
  could take (tried on a tree database).
* A tree's sinks are halved at the middle of the longer side of their
  box while a node holds more than 16 sinks or they spread over more than
  30 um, so the nodes of one level have boxes of about the same size, as
  in an H-tree. A leaf buffer stands at the centre of each cluster of at
  most 16 sinks within 30 um. Halved at the median, the nodes that took a
  row's sparse end had arms of up to 65 um beside cousins of a few um,
  and those arms grew at global route until a register was clocked
  301 ps after the one feeding its scan input (run top-grt-17).
* Each node's buffer stands at the middle of its two children. The arm
  from the root to the first node starts with a buffer beside the root,
  since a clock gate (``ICGx1``) cannot drive a long wire. Every arm of a
  level gets as many repeaters as its longest arm needs for 50 um
  pieces, so every register sees the same number of buffers.
* A shallow leaf gets buffers above it until every leaf of the tree is as
  deep as the deepest.
* Each leaf is then brought to the latest leaf of its tree with delay
  buffers in front of it, and each tree to the latest tree with delay
  buffers in front of its root, at the slow corner.

The root's delay buffers and each partition's delay buffers then balance
the partitions against the new register mean, as before. The divider's
tap is taken only from the tree's buffers within 40 um of the clock
select, because the divider moves beside its tap, and a tap far along the
strip lengthens the divided clock's path to the select. With these trees
every ``clk`` pin reads 55.6 ps at most at TT at global route (run
top-grt-19).

Stage margins
-------------

Each flow stage (placement, clock tree and global route) carries a setup
margin, the amount by which its estimated worst slack must exceed 0 for the
routed and extracted design to close. The margins are derived from the
correlation runs at both levels, from the difference between each stage's
worst slack and sign-off's, and must keep the post-CTS and post-global-route
worst setup slack within 25 ps of sign-off's.

.. list-table:: Partition stage margins (functional mode, SS)
   :header-rows: 1

   * - stage
     - carrier-route-3: stage, sign-off, difference (ps)
     - carrier-route-4: stage, sign-off, difference (ps)
     - margin (ps)
   * - after the clock tree
     - -110.3, -133.8, +23.5
     - -40.0, -29.3, -10.7
     - 25
   * - after global route
     - -130.1, -133.8, +3.7
     - -38.8, -29.3, -9.5
     - 5

In the first run each stage's estimate was optimistic, so each margin is
the difference rounded up to 5 ps. The second run used those margins, and
both stages then read about 10 ps worse than sign-off, within the 25 ps
allowed. The margins stay until a run whose worst paths are not port
inputs shows otherwise.

The one-lane partition's final runs give the margins again. Its tree and
global route stages, read by ``make slack-correlation`` from the stage
databases of run carrier-route-6, show -3.8 ps and -9.8 ps. The sign-off
of that routed layout before the ECO read -11.9 ps, so the tree stage was
8.1 ps and global route 2.1 ps optimistic, inside the 25 ps and 5 ps
margins, which therefore stay. The ECO then brought sign-off to +4.2 ps
(run carrier-eco-11), which the stages read 8.0 ps and 14.0 ps
pessimistically, within the 25 ps allowed.

Hold is repaired with a margin of 10 ps after the tree, which covers the 4
to 6 ps that a partition's paths lose in the top's flat timing, and of
15 ps at global route. Endpoint by endpoint, from global route's estimate
to the extracted layout of run carrier-route-5, 99% of the endpoints
within 40 ps of a hold miss at FF lost at most 14.9 ps, and the SRAM input
registers up to 24.0 ps, because their gated branches and the balancing
chains in front of their launch leaves are estimated unevenly (run
carrier-grt-6). A 25 ps margin at global route would take 5,130 hold
buffers, so the ECO repairs the rest on the extraction. The ECO
repairs from the routed extraction, whose hold reading equalled sign-off's
(run carrier-route-4), so its 4 ps margin covers only the estimates of the
nets that it adds, and with no cell added it repairs violations only.

The ECO swaps every cell on the paths within its 10 ps setup margin to
SLVT straight in the database (``swapMaster``), which keeps every pin and
wire, since the kit's three flavors differ only in their implant layer,
and saves the swaps before a second session runs the kit's repair, which
resizes and buffers only where the swaps leave a miss and repairs hold,
with a 4 ps margin only when it has added a cell. The two sessions are
needed because the kit's repair clears the wire of every net that the
global router's incremental mode has marked, swapped nets included: in
one session 995 nets lost their wires to a repair of three endpoints (run
carrier-eco-8). With the kit's repair making the swaps, the reroute had
several hundred nets to route again and moved the path from
``enc_in_tvalid`` by 19 ps, to a 7.1 ps miss (run carrier-eco-10).

The rewiring step clears the nets of the new or changed cells and of the
partition route's markers, takes out a supply via stack (M3 and M4 pads
and the vias from M2 to M5 at one rail crossing) where a marker puts a
signal wire against it, and takes the clock rule (double spacing) off the
nets that carry it before it routes. The rule's wires keep their spacing
as routed; with the rule on, the router reads about 500 M1 and M2 spacing
markers between the read side's gated clock roots and the rails of the
loaded layout, which sign-off does not flag and which never cleared (634
markers after seven iterations in run carrier-eco-8; on one layout and
set of nets 337 markers after the first iteration with the rule and 59
without it, run carrier-fix-1). The router can stop on a pin that has no
access point left (DRT-1231); the nets of that cell are then cleared and
the route starts again. In run carrier-eco-11 the reroute had 18 nets to
route and its report ended with 53 markers, which sign-off's routing, LVS
and DRC checks pass. Each rail keeps its stacks on the straps 2.7 um to
either side, and sign-off's grid and IR checks judge the result (IR drop
0.263% and 0.183%, run carrier-eco-11).

After the reroute, a last step extracts the rewired layout in a session
of its own and swaps to SLVT on the paths within 2 ps of a miss, in a
second session that reads that extraction. Its swaps go straight to the
database, so it changes no wire, and it
stops the stage if a net loses its wire or if the swaps break hold, since
no hold buffer can be added there. The extraction must not share a
session with a database write: it puts every wire into its own order, and
the layout written after it lost 212 nets' wires (run carrier-eco-7). On
the unchanged layout of carrier-route-6 the step moved setup from -11.5
to -0.9 ps with 370 swaps, hold unchanged at +3.2 ps, and every wire
stayed as it was.

The link inputs of ``pkt_data`` have about 20 ps between
their hold and setup checks at the slow corner, less the variation of the
tree that they do not share with the reference register, so the stages
leave them short where setup has no room for a buffer, up to 17.8 ps at
global route (run carrier-cts-3).

.. list-table:: Top stage slack (functional mode, SS, run top-route-2)
   :header-rows: 1

   * - stage
     - stage, sign-off, difference (ps)
   * - after the clock tree
     - -25.2, -318.0, +292.9
   * - after global route
     - -314.9, -318.0, +3.1

The top's tree stage is far too optimistic, because its estimate does not
see the detour that global route gives the partitions' clock branch and
links along the full mid channel. No margin can stand in for that, so the
top keeps its 10 ps setup margin at the tree and global route until the
detour is removed and a new sign-off run measures the stages again. Its global route is within 3.1 ps.

The one-lane top of run top-route-6 gives the second measurement. Its tree
stage read -79.9 ps and its global route -19.8 ps, against -42.7 ps in
sign-off after the top's threshold-swap ECO, which took the routed top
from -101.5 ps. The tree stage was then 37.2 ps pessimistic, over the
25 ps allowed, and global route 22.9 ps optimistic, because it reads the
north row's encoder crossings 20 to 40 ps faster than the extraction. The
10 ps margins stay until a top that meets setup measures them again.

The top's timing ECO (``make top-eco``) works on the routed layout in
six sessions. The first reads both corners on the routed extraction
and makes every change that needs new cells: a BUFx4 stage in front of
a partition's clock driver, one at a time, until the partition's port
inputs have 12 ps of setup at SS, since the top's tree clocks the
partitions' registers about 58 ps before the registers' mean (design
review R43); each port register clocked more than 45 ps from the mean
moves to a leaf of its own gated branch that reaches its registers near
the mean and has a register within 10 um of it; the kit's slew repair; a
mending pass that holds the nets it has changed to 150 ps in their
placement estimate, and splits any of them with more than 24 loads
whatever its estimate (R44), and every
partition input pin to 300 ps (R42), by a buffer for the farther half of
a net with eight loads or more, a larger buffer driver, a repeater
halfway along a net longer than 80 um, or a buffer beside any other
driver; then the kit's hold repair with a 4 ps margin. The next three
sessions read the fast corner alone, in the functional mode for the
paths between ``clk`` and the AXI4-Lite clocks, which a session with
both corners cannot time, and in the shift and the capture mode for the
paths between registers (R45). The last two leave ``test_mode`` free,
because OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, so the registers behind the gates would be untimed. Each
session legalizes its new cells with every other
cell held, and clears the wires of the nets that touch them. The
partition's rewiring step then routes those nets, a session extracts the
result, and the last session swaps cells to SLVT on that extraction for
setup, for slew and, a flavor slower, for hold, with every wire kept. In
run top-eco-1 the stage added 376 cells, routed 750 nets again in 51 min
at eight threads, and took the top from -42.7 ps of setup at SS and
-13.7 ps of hold at FF to setup met at every corner and one hold miss of
1.5 ps in shift.

The top's port delays count from the register at the mean clock arrival,
as the partition's do. Its global route reads the constraints again on
its own parasitics before it reports, as the partition's does, because
the register that the tree stage picked was clocked 73 ps later at global
route in run top-grt-15. It reports the slack on the tree stage's
constraints first, so that both readings stand in its log.

The strip's registers come about 105 ps later at global route than the
tree stage estimates, and the partitions' clock pins 42 to 116 ps later
(run top-grt-19). Global route therefore balances each partition against
the registers' mean again on its own parasitics, with the delay buffers
in front of the partition's driver, and then repairs slew, setup and hold
with the tree stage's margins, routing the changed nets after each step.
In run top-grt-20 this took setup from -94.6 to -8.3 ps and hold from
-57.3 to +4.1 ps at FF, with 2,258 hold buffers, but the setup repair also
swapped the registers' root delay buffers to SLVT and moved the registers'
mean 53 ps earlier than the balance had left it.

Layer RC table
~~~~~~~~~~~~~~

The R and C per unit length of each routing layer are fitted against OpenRCX
on the routed partition and carried unchanged to the top.
``make rc-correlation`` extracts the partition with the kit's rules and fits
each signal and clock net's extracted capacitance and resistance, by least
squares, to the net's routed length on each layer. Via resistance is left
out of the extraction for the fit, and the capacitance of vias and of the
wire that reaches each pin is carried in the layers' values. The table in
``flow/common/layer_rc.tcl`` is the fit over 37,568 nets and 292,975 um of
wire of run carrier-route-4, and the platform takes it in place of the
kit's. M6 and M7 keep the kit's values, because the partition does not
route on them.

.. list-table:: Layer RC of the partition (run carrier-route-4)
   :header-rows: 1

   * - layer
     - share of the wire
     - R (ohm/um)
     - C (fF/um)
   * - M2
     - 22.8%
     - 31.8
     - 0.197
   * - M3
     - 40.9%
     - 31.8
     - 0.151
   * - M4
     - 24.5%
     - 18.9
     - 0.219
   * - M5
     - 11.8%
     - 19.0
     - 0.154

Placement and the clock tree estimate a net on its Steiner tree, with one R
and C per unit length for horizontal segments and one for vertical ones
(``set_wire_rc`` in the same file). The clock's values apply to the nets of
the clock tree that reach no register clock pin. The leaf nets, which do,
take the signal's values. Each value is derived from the layer table: the
R or C of the class's routed wire on the layers of that direction (M2 and
M4 horizontal, M3 and M5 vertical), divided by the class's Steiner length in
that direction. The values therefore carry the routed layer mix and the
detour of the routed wire over its Steiner tree. C is then scaled by the
class's ratio of extracted to fitted capacitance, 0.994 for signals and
0.858 for the tree.

.. list-table:: Wire RC per unit of Steiner length (run carrier-route-4)
   :header-rows: 1

   * - nets
     - direction
     - routed over Steiner length
     - R (ohm/um)
     - C (fF/um)
   * - signal and clock leaf
     - horizontal
     - 1.027
     - 25.9
     - 0.212
   * - signal and clock leaf
     - vertical
     - 1.245
     - 36.3
     - 0.187
   * - clock tree
     - horizontal
     - 0.970
     - 19.8
     - 0.180
   * - clock tree
     - vertical
     - 1.014
     - 21.8
     - 0.133

Vertical signal wire is a quarter longer than its Steiner tree, and the
detour grows with the net's length (1.23 for nets of 50 to 200 um). One
value for both directions per unit of routed length, as in the table of
run carrier-route-3, left placement's estimate 11.7% low. The partition's clock tree
stage estimates the tree on M5's values instead, which come within 2% of
the tree's extracted capacitance.

Global route estimates each net from its global-route segments with the
layer values, and adds a wire from every pin to the centre of the pin's
gcell on the layer above the pin (M2 for a cell pin). On the partition,
with 3.4 pins to a net and 7.8 um of wire, those pin wires come to
41,433 um and 8.1 pF, 15.6% of the extracted capacitance, while the segments
alone are 2.1% low. A per-layer value cannot remove a term that grows with
the pin count. The limit of 10% per layer would allow every layer to be set
9% low, which brings the partition to about +3%, but leaves its long nets 7%
low and the top, where the pin wires add only 2.1%, 13% low. The table keeps
the fitted values, and the global-route figure stays outside the
specification's 5%.

.. list-table:: Estimated against extracted capacitance (rc-correlation-1)
   :header-rows: 1

   * - level, estimate
     - table of run carrier-route-3
     - table of run carrier-route-4
   * - partition, placement
     - -11.7%
     - 0.0%
   * - partition, global route
     - +12.6%
     - +13.6%
   * - partition, worst layer C
     - -4.2% (M2)
     - 0.0%
   * - top, placement
     - -22.6%
     - -11.8%
   * - top, global route
     - -4.3%
     - -4.0%
   * - top, worst layer C
     - -25.8% (M5)
     - -28.3% (M5)

The partition's figures with the table of run carrier-route-4 are measured
on the run that the table was fitted on. The top's show what carrying the
table unchanged gives. Its long nets detour more (vertical wire 1.43 times
its Steiner length), so placement is 11.8% low. Its M5 wires run in the
channels and the strip with M4 and M6 wiring around them, and extract at
0.214 fF/um, where the partition's M5, its top routing layer with 13% of
its tracks used, extracts at 0.154 fF/um. No single M5 value is within 10%
of both.

The global-route estimate is taken from the route that the global-route
stage kept in the database as guides, so no net is routed again and the
top's correlation (``make rc-correlation-top``) runs in about two minutes.
After a new routed partition, you refit the table with
``make rc-correlation RC_RUN=<run>`` and copy ``build/correlation/layer_rc.tcl``
over ``flow/common/layer_rc.tcl``, after which every stage of both levels
runs again.

Power
-----

.. list-table:: Power
   :header-rows: 1

   * - part
     - first estimate
     - measured at two lanes
   * - eight SRAMs of a partition, 3 mW each
     - 24 mW
     - 24 mW
   * - a partition's logic and clock
     - 16 mW
     - 33.8 mW
   * - a partition
     - 40 mW
     - 57.8 mW (run carrier-route-4)
   * - the top's own logic, clock and pass-through
     - 30 mW
     - 10.7 mW (run top-route-2)
   * - the block
     - 350 mW, about 1.9 W/mm2
     - 473.0 mW (run top-route-2), about 2.3 W/mm2

The 3 mW per SRAM is the specification's figure for IR analysis. The static
drop limit of 3% per rail is shared between the levels, because their drops
add. The top's grid, from the bumps to the partitions' pins, gets 2.5%, and
each partition, from its pins to its cells, gets 0.5%. At the typical corner
(0.7 V), at which the drop is judged, these are 17.5 mV and 3.5 mV.

A partition's current at the typical corner is its sign-off power over the
supply, 57.8 mW / 0.7 V = 82.6 mA (run carrier-route-4), and the eight
draw 98% of the block's (462.3 of 473.0 mW in run top-route-2). A partition
takes it through 46 VDD and 46 VSS straps on M5, 0.12 um wide, 2.7 um apart
and 158 um long, which are its supply pins, so each strap carries 1.80 mA. At the kit's 0.463 ohm per
square a strap has 3.86 ohm/um, so the top must feed every strap at short
distances.

Sign-off's solver joins each pin's current to the middle of the pin's
shape, so the whole current of a row of partitions enters its straps along
one line across the row, at half the partition's height. In the first full
pass the nearest M8 straps were up to 4 um from that line and reached M5
through two-by-two cut stacks. About 26 mV dropped along the M5 straps and
9 mV in the stacks, and the top reached 6.8% (run top-route-2).

The grid is therefore built around those two lines:

* M8 runs in VDD and VSS pairs, 0.96 um wide with 0.5 um between them (the
  kit's spacing for straps under 1 um wide), at the pitch near 8 um that
  divides the distance between the two lines (7.904 um in run top-grt-4).
  One pair straddles each line, so no strap middle is more than 0.25 um of
  M5 (1.0 ohm) from its net's M8 strap.
* At every crossing of an M8 strap with a partition's M5 strap, an array of
  12 cuts on each of V5, V6 and V7 (0.078 um pitch, the V7 spacing) joins
  them through M6 and M7 pads the size of the crossing. A stack is then
  2.4 ohm, against 7.1 ohm for two by two, and each array blocks only the
  M6 tracks under its M8 strap and three M7 tracks at its strap.
* M9 runs in VDD and VSS straps 2.4 um wide with 1.6 um between them, every
  8 um, over the whole die.
* The bumps stand in rows along the two lines and between them, 28.98 um
  apart in run top-grt-4 (at most 34.6 um, so that each rail's bumps are at
  most 40 um apart). In a row VDD and VSS alternate every 20 um, and the next
  row starts with the other rail. Each bump feeds its rail at five points
  1/5 of the pad apart along every M9 strap under its 16 um pad, the middle
  one on the line.

The estimate of ``make top-ir`` (flow/top/ir_estimate.tcl) solves the placed
top with the partitions at their sign-off power, the top's own cells at the
flow's default activity, the bump points that the floorplan writes to
``power_sources.toml`` and the database's sheet resistances (M7's for M8 and
M9). The top's sign-off configuration names the same points, which
``make top-bump-sources`` writes from that file
(``scripts/write_bump_sources.tcl``), so you run it again whenever the
outline or the bump plan changes.

A partition has M1 and M2 rails, M5 straps 2.7 um apart, and a macro grid
that joins the SRAMs' M4 supply pins from M5. The straps are the
partition's supply pins and sign-off feeds each rail over them, so the
partition's drop lies between a strap and a cell, in the via stack from M2
to M5 and along the rails. The partition draws 57.8 mW (run
carrier-route-4, 24 mW of it in the SRAMs), which is 82.6 mA per rail at
0.7 V. In the kit's resistances a stack of three V2, two V3 and two V4
cuts is 20.2 ohm, and the M1 and M2 rails together are 27.9 ohm per um.
The mean cell current, 48.3 mA over the 13,500 um2 outside the SRAMs,
gives about 0.4 mV at 5.4 um between straps. A clock buffer, though,
draws tens of uA at one point, and at a rail end in a channel it is fed
from one side only. The worst point of run carrier-route-4 was such a
buffer 0.8 um from its strap, 3.5 mV (0.500%). Halving the strap pitch
halves the longest rail from a cell to a stack and puts two stacks within
2.7 um of every cell, so such a point drops about half as much. Wider
straps (0.216 um) double the cuts of each stack but leave the rails as
they are.

The rail on the edge of the array's keep-out feeds the row next to the
array. With the macro grid's keep-out equal to the placement keep-out
(1.08 um) that rail got no via along the SRAMs, which with the pairs of
columns is 37.7 um along banks 5 and 6 and the spacer between them. The
macro grid's keep-out is therefore half the placement keep-out.

``scripts/ir_estimate.tcl`` solves each rail as sign-off does, fed over
the M5 pins in the kit's resistances, with the timer's cell power at an
activity of 0.1 scaled to the partition's 33.8 mW of logic and 3 mW on
each SRAM. On the finished layout of run carrier-route-4 it gives 0.85%
(VDD) and 0.80% (VSS) where sign-off found 0.500%, so it is about 1.7
times pessimistic.

.. list-table:: Static drop estimate on the clock-tree database of the new array (run carrier-grt-1)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - straps 5.4 um apart, macro keep-out 1.08 um (before)
     - 1.26%
     - 2.01%
   * - straps 5.4 um apart, macro keep-out 0.54 um
     - 1.26%
     - 0.92%
   * - straps 5.4 um apart and 0.216 um wide, keep-out 0.54 um
     - 1.09%
     - 0.77%
   * - straps 2.7 um apart, keep-out 0.54 um
     - 0.60%
     - 0.62%
   * - the same grid, built by the flow
     - 0.38%
     - 0.44%

The first four rows rebuild the grid on one placement, the last is the
flow's own result on its next placement. Divided by the 1.7 of the
calibration, the chosen grid gives 0.22% to 0.37%, which leaves at least a
quarter of the 0.5% share. These are estimates until sign-off runs on a
routed layout with the workload's power.

Test
----

Scan is full. Every flop is a scan flop, swapped in by the project's own odb
script, because ``scan_replace`` crashes on ASAP7, and the chains are
stitched by location. The ASAP7 scan flops have only a QN output, so the
chains invert. A chain never mixes ``clk`` and ``rx_clk``. In test mode the
AXI4-Lite flops run on ``clk`` and join the ``clk`` chains. No chain ends on
the first stage of a synchronizer.

In shift, ``clk`` reaches the top's flops on three branches of different
insertion delay: the core tree, which also feeds the partitions, the
divider's flop on its own early tap, and the AXI4-Lite flops behind the
clock select. The top's stitch groups each chain's flops by branch, core
tree first, and puts a lock-up latch (``DHLx1``, named ``scan_lockup_*``)
wherever a chain passes from one branch to another. The latch is open while
its clock is high, so the bit that it passes changes only after the edge of
the flop that follows it. Its clock is that flop's net, except in front of
the divider's flop, where the tree stage later moves only the divider's
pin, and the latch stays on the core tree leaf that the divider had. Either
way the latch is closed at the capturing edge, as long as the two branches
are less than half a shift period apart. The chain trace of the scan shift
simulation rejects a chain that changes branch without a latch clocked on
one of its two branches. The latches are on the platform's don't-use list,
so the stitch places them by name, and sign-off's structure check lists
them.

Behind the divider's flop the latch is a ``DLLx1``, open while its clock
is low, on the divider's own clock net, and the tree stage moves it to the
divider's early tap with the divider. It holds the divider's new bit
through the high phase and passes it half a shift period later. A latch on
the next flop's divided clock, whose source is the divider's own output,
closes in ``func`` at the very edge that changes its D, a race that
sign-off's equivalence check cannot decide (``scan_lockup_3`` in the trial
sign-off of run top-route-5), and it missed hold at its D pin by 412 ps at
SS (run top-shift-hold-2). Putting the divider first in its chain instead
placed the latch in front of it at the partition's scan output, 190 um
south of the strip, and the strip's clock tree grew 180 ps later for it
(run top-cts-3, stopped in the tree stage).

In ``func`` a latch on ``axil_clk`` still has a hold check at its D pin
from the ``clk`` flop in front of it. The flow's repair leaves hold from ``clk``
to ``axil_clk`` to sign-off at the flops, where its two-corner timing is
wrong by about 400 ps, but repairs it at the latches' D pins.

A partition has eight chains of about 880 flops on ``clk``, with its own
``scan_in`` and ``scan_out`` ports. They are stitched three times: after
the first global placement, again once the port flops are at their pins,
and after the clock tree, when each clock leaf's flops form one run of a
chain. A scan link between two leaves sees their skew, so the last
stitching leaves about 700 such links instead of several thousand, and
hold repair needs a third of the buffers. The top has ten chains. Chains 0 to 7
run on ``clk``, and chain i passes through chain i of every partition, in
carrier order, and a share of the top's own ``clk`` flops. Chains 8 and 9
run on ``rx_clk`` through the pass-through stages, fence by fence from west
to east and within a fence in bands of four rows, and the order is cut in
two at its middle. Two links then cross between fences. Columns of the
whole die had joined neighbouring fences about 95 um apart in 76 links,
65 of them over the slew limit in the trial sign-off of run top-route-5.
Shift runs at 100 MHz.

Clock gates are ``ICGx1`` cells behind ``dlfb_clkgate``, with SE driven by
``test_mode``, on wide registers that load rarely: the ingress entries, the
column word queues and others where it pays. ``scan_en`` and ``test_mode``
are not registered at the partition's pins, because a flop on ``scan_en``
would be in a chain itself and toggle SE during shift.

Sizing
------

The first synthesis gave 28,077 partition cells at one lane and 30,171 at
two (run carrier-place-2), so the rule below set ``LANES`` to 1. The table
counts the one-lane partition per unit at synthesis and at placement (run
carrier-place-3, RTL of the second freeze) against the plan's first
estimate. Placed counts include the repair buffers that placement adds to
each unit; taps are left out.

.. list-table:: Partition, ``LANES`` = 1
   :header-rows: 1

   * - unit
     - first estimate
     - synthesized
     - placed
     - flops placed
   * - ``u_ingress``
     - 2,300
     - 2,876
     - 2,833
     - 1,078
   * - ``u_packer`` and ``u_regions``
     - 5,000
     - 9,923
     - 9,286
     - 1,124
   * - ``u_ilv_wr`` and ``u_ilv_mem``
     - 2,800
     - 5,429
     - 5,159
     - 953
   * - ``u_ilv_rd`` word queues, staging, refill and gather
     - 3,800
     - 5,995
     - 5,761
     - 2,576
   * - ``u_mapper``, one lane
     - 2,600
     - 1,132
     - 1,068
     - 115
   * - ``u_symbols``, ``u_regs``, port flops and glue
     - 2,500
     - 3,441
     - 4,819
     - 1,035
   * - total
     - 19,000
     - 28,796
     - 28,926
     - 6,881

The estimate missed mostly in storage. The ingress holds two beats of the
512-bit stream with their keep, user and tag bits (1,078 flops). The column
word queues hold three 64-bit words for each of 12 columns (2,304 flops)
plus their refill state, and the packer's byte ring with the region and
codeword counters adds 1,124. In all the partition places 6,881 flops
against about 4,480 planned, and each stored bit also brings its load or
select multiplexer. The estimate also undercounted the port flops and their
glue (4,819 cells against 2,500). None of this storage can shrink without
changing the function, so the planned size is corrected to the
measurement: 28,900 placed cells per partition before the tree, and about
35,000 once the tree and hold repair are in, which run carrier-route-4
measured at 20% of the placed count at two lanes.

.. list-table:: Top
   :header-rows: 1

   * - unit
     - first estimate
   * - ``u_pkt_in``
     - 1,500
   * - broadcast buffers
     - 2,500
   * - ``u_grant`` and its descriptor links
     - 1,800
   * - ``u_axil`` and the register bridge
     - 3,000
   * - ``u_strobe``, ``u_clkdiv``, synchronizers and the reset pipeline
     - 300
   * - ``u_passthru`` with its tree and hold repair
     - 2,500
   * - port buffers
     - 3,300
   * - clock tree and repair
     - 1,500

The top synthesizes to 16,511 cells of its own at one lane, close to its
estimate of 16,400. Placement adds its broadcast and port buffers, so the
top placed 24,822 cells in run top-place-2 at two lanes, and the tree with
its hold repair brought it to about 33,000.

The sizes are targets for placed cells, and synthesis gives fewer, so
``LANES`` is chosen on measured counts. The partition is counted per unit at
the first synthesis, which also gives the cells of one lane. Its growth from
synthesis to placement is measured at the first placement. The placed count
for one, two and three lanes is projected as that growth times the
synthesized count, and ``LANES`` is set to the value whose projection lies
nearest 24,000. The placed count of the chosen design then confirms it. The
partition outline is sized from the same first synthesis. At 52%
utilization (standard cells, taps and macros over the core), 120 x 153 um
holds 9,550 um2, of which the eight macros take 5,620 um2, which leaves about
3,930 um2, an average of 0.16 um2 for each of 24,000 cells.
At the second freeze the outline follows the same rule on the one-lane
netlist. The synthesized cells take 4,459 um2 (each flop counted as its scan
flop), the taps 120 um2 and the macros 5,618 um2, and at 52% this gives a
core of 124.416 x 158.220 um and a die of 126.576 x 160.380 um (20,300 um2,
51.8% at floorplan), inside the first freeze's outline.
