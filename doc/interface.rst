Focsani-DLFB interface
======================

Focsani-DLFB takes tagged packets from the packet engine and the scheduler's
grants, and drives eight carriers of symbols. This document gives everything
that can be seen at the ports and registers of ``dlfb_top``, and the port of
the hardened partition ``dlfb_carrier``. You can verify the block from it.
The parameters are those of ``dlfb_pkg``. ``LANES``, the number of mapper
lanes per carrier, is 1, so each carrier sends one symbol a cycle, 1 GBd.

Cycle numbers count rising edges of ``clk``. Cycle 0 is the cycle in which
the named event is at its pin, so an input that is high in cycle 0 is
sampled at the rising edge that ends cycle 0, and an output given for
cycle n changes at the rising edge that starts cycle n. For a
valid/ready port, cycle 0 is the cycle whose closing edge makes the
transfer. Where a timing is free, the text says so and gives what a
checker may rely on instead.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``axil_aclk``
     - out
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges on rising edges
       of ``clk``, and ``clk`` itself while ``test_mode`` is 1
   * - ``axil_aresetn``
     - in
     - AXI4-Lite reset, active low, sampled on ``axil_aclk``
   * - ``rx_clk``
     - in
     - pass-through clock, 800 MHz, asynchronous to ``clk``
   * - ``rx_rst_n``
     - in
     - pass-through reset, active low, asynchronous to ``rx_clk`` at the pin

Every reset pin goes through a two-stage synchronizer and then acts
synchronously on its own clock. The core reset then passes three more
stages at the top, or the link flop and two stages in each partition, so
that every unit at both levels enters and leaves reset on the same edge. The
table counts from cycle 0, the first cycle in which the pin has its new
level, in cycles of the reset's own clock. A pin that changes within the
setup window of the edge that ends cycle 0 may be taken one cycle later, so
every figure can be one cycle later for an asynchronous pin.

.. list-table:: Reset timing
   :header-rows: 1

   * - reset
     - on entry
     - on exit
     - minimum length
   * - ``rst_n``
     - ``pkt_tready`` and ``grant_tready`` are low from cycle 5. Every core
       flop takes its reset value at the edge that ends cycle 5, so every
       other output is at its reset value from cycle 6. ``enc_in<k>_tready``
       can still be high in cycle 5, and a coded word taken at the edge that
       ends cycle 5 is lost with the reset. ``axil_aclk`` has
       its last rising edge at or before the edge that ends cycle 4 and is
       low from cycle 6.
     - ``pkt_tready`` and ``grant_tready`` are high from cycle 5, and a
       beat, a grant or a strobe in cycle 5 is taken. ``enc_in<k>_tready``
       is high from cycle 6. The first rising edge
       of ``axil_aclk`` is the edge that ends cycle 5, and it rises on every
       second edge of ``clk`` from then on.
     - 8 ``clk`` cycles
   * - ``axil_aresetn``
     - ``AWREADY``, ``WREADY`` and ``ARREADY`` are low from the second
       ``axil_aclk`` rising edge that samples the pin low. The slave is
       reset at the third, so ``BVALID`` and ``RVALID`` are low after it.
     - The slave is out of reset after the second ``axil_aclk`` rising edge
       that samples the pin high. An access presented from then on has its
       ready at the third edge and its handshake at the fourth.
     - 4 ``axil_aclk`` cycles, counted while ``axil_aclk`` runs
   * - ``rx_rst_n``
     - A beat taken in cycle -1 or before leaves on ``rx_out_*`` as usual.
       Beats from cycle 0 on are lost, and ``rx_out_valid`` is low from
       cycle 3.
     - Beats in cycles 0 and 1 are ignored. The beat in cycle 2 is the
       first one taken, and leaves in cycle 5.
     - 4 ``rx_clk`` cycles

A reset pulse shorter than its minimum length is not supported, and what it
clears is then undefined. Every clock must run while its reset is asserted.
``axil_aclk`` is the one exception, because the block stops it itself.

What each reset does alone:

``rst_n``
  Clears the whole core domain at the top and in every partition: credits,
  region queues, packet buffers, the encoder streams, both interleaver
  halves, the frame state, every counter, and every register to its reset
  value (``FRAME_LEN`` included). Credit pulses and the queue of region
  credits still to be returned are cleared too, so no ``pkt_credit`` or
  ``grant_credit`` pulse comes from before the reset. The clock divider is
  held, so ``axil_aclk`` stops low for the length of the reset. It always
  completes a high phase that has begun. The pass-through is not affected.
  What happens to an AXI4-Lite access is given in the next table.

``axil_aresetn``
  Resets the AXI4-Lite slave only. The access in flight is abandoned with no
  response, because the master is reset with it. A write whose address and
  data handshake has been made always takes effect, because the core side
  has taken it by the next ``clk`` edge. A carrier access still in progress
  on the core side finishes there, and the slave takes no new access until
  it has, so a late acknowledge is never taken for a later access. The
  carriers, the top's registers and counters, and all traffic keep running.

``rx_rst_n``
  Clears the valid flags of the three pass-through stages. ``rx_out_last``
  and ``rx_out_data`` are undefined while ``rx_out_valid`` is low, in reset
  or not. The core domain is not affected.

The core reset meets an AXI4-Lite access as follows. ``axil_aclk`` is
stopped, so the slave sees the reset only at the first ``axil_aclk`` rising
edge after it, the edge that ends cycle 5 after the pin rises. From cycle 6
after the pin falls through cycle 6 after it rises, a hold flag keeps
``AWREADY``, ``WREADY`` and ``ARREADY`` low. The flag changes only the
readies. ``BVALID``, ``RVALID`` and the response and read data outputs keep
their values while ``axil_aclk`` is stopped.

.. list-table:: Core reset against an AXI4-Lite access
   :header-rows: 1

   * - state of the access when ``axil_aclk`` stops
     - outcome
   * - not yet accepted (no handshake, readies low or high)
     - No handshake is made during the reset. A ready that was high when
       ``axil_aclk`` stopped falls in cycle 6 after the pin falls, and the
       slave drops that offer at the first ``axil_aclk`` edge after the
       reset. The access is then taken as a new one. Its ready rises at the
       second edge after the reset, the edge that ends cycle 7 after the pin
       rises, and its handshake is at the third, the edge that ends cycle 9.
       It ends like any other access (section Registers). A read returns the
       register's value in cycle 12 after the pin rises for a top register,
       or 14 for a carrier register. That is the reset value unless traffic
       taken from cycle 5 on has changed it, so a strobe in cycle 5 already
       counts in ``MISSED`` and a grant in cycle 5 in ``REJECT_INFO``. An
       unmapped address gets SLVERR.
   * - address handshake made, no response yet
     - Ends with SLVERR. ``BVALID`` or ``RVALID`` rises at the first
       ``axil_aclk`` edge after the reset, and ``RDATA`` is 0. A write
       caught so has no effect after the reset, because the reset clears
       whatever it changed.
   * - response valid and not yet taken
     - The response stays as it was, OKAY or SLVERR. The master takes it at
       the first ``axil_aclk`` edge after the reset. The reset has cleared
       what a write changed.

The slave's reset synchronizer keeps its state while ``axil_aclk`` is
stopped. Number the running ``axil_aclk`` rising edges as if the stop were
not there. After every edge that follows one at which ``axil_aresetn`` was
sampled low, the readies are low, and every edge that comes two edges after
one at which it was sampled low resets the slave. This gives the outcome of
any ``axil_aresetn`` pulse around a core reset.

- A pulse that lies wholly inside the stop meets no running edge, is not
  seen, and the core reset's outcome above applies.
- A pulse that meets running edges before the stop, after it or on both
  sides acts through those edges alone. It is shorter than its minimum
  length unless it meets at least 4 of them.
- If the pin was sampled low at the last but one running edge before the
  stop or earlier, the slave is reset at the first edge after the reset, so
  the access that the core reset caught ends with no response. Otherwise
  that access can still end with SLVERR at the first edge, and the slave's
  own reset follows two edges after the first edge that samples the pin low.
  Your master is in reset then and must ignore that response.
- The first access after ``axil_aresetn`` rises has its ready at the third
  edge that samples the pin high and its handshake at the fourth, and never
  before the edges that end cycles 7 and 9 after ``rst_n`` rises.

When you reset both domains, keep ``axil_aresetn`` low for its 4 cycles after
``axil_aclk`` has started again. ``rx_rst_n`` is independent of both, so it
acts as it does alone whatever the other two do.

The packet engine and the scheduler must reload their credits,
``PKT_CREDITS`` (2) and ``REGION_CREDITS`` (4) per carrier, once in a cycle
from cycle 6 after ``rst_n`` falls, while ``pkt_tready`` and
``grant_tready`` are still low. ``pkt_credit`` and ``grant_credit`` pulses can
still come in cycles 0 to 5, the last of them in cycle 5, the first cycle in
which the readies are low. They return credits that the reset clears as
well, so the reload replaces whatever they counted. No pulse comes from
cycle 6 until the readies have risen again. The engine must start each
carrier's packets afresh at a packet boundary after the reset, because the
carriers' buffers are cleared and a continued packet is taken as a new one.

The encoders must be reset with ``rst_n``, because ``enc_in<k>_tready`` is
low in normal operation too and cannot mark a reset. Each encoder drops
every codeword that it holds, in both directions: the payload words taken on
``enc_out<k>_*`` up to the edge that ends cycle 5 after the fall, and the
coded words not yet taken on ``enc_in<k>_*`` by that edge. From cycle 6
after the fall through cycle 5 after the rise, ``enc_out<k>_tvalid`` and
``enc_in<k>_tready`` are low, so the encoder's ``enc_out<k>_tready`` and
``enc_in<k>_tvalid`` are ignored then. The encoder must take payload words
from cycle 5 after the rise, although the first one comes only after a
region has been granted and packed. ``enc_in<k>_tready`` rises in cycle 6
after the rise, and from then on the encoder may offer only words of
codewords that it took after the reset.

``scan_en`` and ``test_mode`` must be 0 in functional operation. With
``test_mode`` at 1, ``axil_aclk`` is ``clk`` and runs through a core reset,
and the functional timing of this document does not apply.

Top-level ports
---------------

Every port but ``rx_*`` and ``axil_*`` belongs to ``clk``. The ``axil_*``
ports belong to ``axil_aclk`` and the ``rx_*`` ports to ``rx_clk``. ``<k>``
is the carrier number, 0 to 7.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``frame_strobe``
     - 1
     - in
     - starts the next frame on every carrier, sampled in every cycle
   * - ``pkt_tvalid``
     - 1
     - in
     - packet beat valid
   * - ``pkt_tready``
     - 1
     - out
     - low only while the core domain is in reset
   * - ``pkt_tdata``
     - 512
     - in
     - packet bytes, byte ``i`` in bits ``8i+7:8i``
   * - ``pkt_tkeep``
     - 64
     - in
     - byte enables, checked only (``MALFORMED``)
   * - ``pkt_tlast``
     - 1
     - in
     - last beat of a packet
   * - ``pkt_tdest``
     - 3
     - in
     - carrier number
   * - ``pkt_tuser``
     - 20
     - in
     - bits 15:0 packet length in bytes (1 to 65,535), bits 19:16 region
       tag, the same on every beat of a packet
   * - ``pkt_credit``
     - 8
     - out
     - bit ``k`` pulses for one cycle for each packet credit that carrier
       ``k`` returns
   * - ``grant_tvalid``
     - 1
     - in
     - grant valid
   * - ``grant_tready``
     - 1
     - out
     - low only while the core domain is in reset
   * - ``grant_tdata``
     - 64
     - in
     - one grant a beat, fields below
   * - ``grant_credit``
     - 8
     - out
     - bit ``k`` pulses for one cycle for each region credit returned for
       carrier ``k``
   * - ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``, ``axil_awprot``
     - 12, 1, 1, 3
     - in, in, out, in
     - write address (``axil_awprot`` is ignored)
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - 32, 4, 1, 1
     - in, in, in, out
     - write data
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - 2, 1, 1
     - out, out, in
     - write response
   * - ``axil_araddr``, ``axil_arvalid``, ``axil_arready``, ``axil_arprot``
     - 12, 1, 1, 3
     - in, in, out, in
     - read address (``axil_arprot`` is ignored)
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - 32, 2, 1, 1
     - out, out, out, in
     - read data
   * - ``enc_out<k>_tvalid``, ``enc_out<k>_tready``
     - 1, 1
     - out, in
     - payload stream to carrier ``k``'s LDPC encoder
   * - ``enc_out<k>_tdata``
     - 64
     - out
     - payload bits, first bit in bit 63
   * - ``enc_out<k>_tlast``
     - 1
     - out
     - last word of a codeword
   * - ``enc_out<k>_tuser``
     - 5
     - out
     - bit 4 short block, bits 3:0 code rate, constant through a codeword
   * - ``enc_in<k>_tvalid``, ``enc_in<k>_tready``
     - 1, 1
     - in, out
     - coded stream from carrier ``k``'s encoder
   * - ``enc_in<k>_tdata``
     - 64
     - in
     - coded bits, first bit in bit 63
   * - ``enc_in<k>_tlast``
     - 1
     - in
     - last word of a codeword
   * - ``sym<k>_valid``
     - 1 (``LANES``)
     - out
     - high in a cycle that carries a symbol
   * - ``sym<k>_sof``
     - 1
     - out
     - high with the first symbol of a frame, and 0 in every other cycle
   * - ``sym<k>_i``, ``sym<k>_q``
     - 12 each (``12 x LANES``)
     - out
     - the symbol's I and Q, two's complement, 0 while ``sym<k>_valid`` is
       low
   * - ``rx_in_valid``, ``rx_in_last``, ``rx_in_data``
     - 1, 1, 512
     - in
     - pass-through input on ``rx_clk``
   * - ``rx_out_valid``, ``rx_out_last``, ``rx_out_data``
     - 1, 1, 512
     - out
     - pass-through output, exactly 3 ``rx_clk`` cycles after the input
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 10, 10
     - in, out
     - scan chains, used only with ``scan_en`` at 1 (see below)

A transfer on a valid/ready port happens at a rising edge where both are
high. As in AXI, the last, user, response and data outputs of a port are
defined only while its valid is high. ``sym<k>_sof``, ``sym<k>_i`` and
``sym<k>_q`` are the exceptions, being 0 while ``sym<k>_valid`` is low. The
``axil_*`` ports follow AXI4-Lite, the ``pkt_*``, ``grant_*``,
``enc_out<k>_*`` and ``enc_in<k>_*`` ports AXI4-Stream.

In scan shift, chains 0 to 7 each pass through the eight partitions in
carrier order, and the flow stitches the top's own flops into chains 8 and
9, with lock-up latches where a chain changes clock branch. This matters
only for test. In functional operation every port but ``rx_*`` and
``axil_*`` belongs to ``clk``.

Packet port
-----------

The packet engine sends each packet as consecutive beats with the same
``tdest`` and ``tuser``. Byte 0 of a packet is byte 0 of its first beat, and
every beat but the last is full. Beats of packets for different carriers may
be interleaved in any order, but the beats of one carrier keep their order.
Each beat is steered by its own ``tdest``.

Flow control is by credits, one per beat. After reset the engine holds
``PKT_CREDITS`` (2) credits for each carrier. It sends carrier ``k`` a beat
only against a credit, and gets one back for each pulse of ``pkt_credit[k]``.
A beat leaves the carrier's buffer as soon as its last bytes are packed, or
at once when its packet is skipped, so the credits come back at the rate at
which the carrier uses bytes, not at a fixed rate.

.. list-table:: Packet path timing
   :header-rows: 1

   * - event
     - cycle
   * - beat handshake at ``pkt_*``
     - 0
   * - the beat is counted against the carrier's credits, and dropped if
       there is none
     - 1
   * - ``MALFORMED`` or ``NO_CREDIT[k]`` holds the count of the beat
     - 3
   * - the beat is at the head of the carrier's buffer, if the buffer was
       empty
     - 4
   * - the beat leaves the carrier's buffer
     - b, once its bytes are packed
   * - ``pkt_credit[k]`` pulse for the beat
     - b + 3

The top counts each carrier's credits one cycle ahead of the pin, so a
credit whose ``pkt_credit[k]`` pulse is in cycle p is counted from cycle
p - 1. A beat is checked in cycle 1 after its handshake, so a beat taken in
cycle p - 2 or later uses that credit. A beat for a carrier with no
credit is dropped and counted in ``NO_CREDIT[k]``. An engine that keeps the
rule never sends such a beat.

If the engine answers a credit in the cycle after its pulse, the round trip
from a beat leaving a carrier's buffer to the next beat at the head of that
buffer is 8 cycles. The 2 credits therefore sustain one beat every 4 cycles
for every carrier, more than the carrier's own rate of one beat every 8
cycles, which is set by its 64 bits a cycle to the encoder.

The engine must deliver each carrier's bytes at least at the payload rate of
its current region (10.8 bits a cycle for 4096-QAM rate 9/10). Packets of at
least 64 bytes always meet this. Smaller packets may not, and the carrier's
frames can then stall.

Inside a packet the engine must send the carrier's next beat within
``PAD_TIMEOUT`` cycles of the credit that allows it, a rule that sets no
limit while ``PAD_TIMEOUT`` is 0. Inside a packet the carrier only waits.
It pads nothing and counts nothing, so a longer gap delays the packet's
codeword and can leave its frame without data, which counts in
``MISSED``.

A beat is malformed, and counted in ``MALFORMED``, when ``pkt_tkeep`` is not
all ones on a beat without ``pkt_tlast``, or is not a nonzero run of ones
from byte 0 on a beat with it. A malformed beat is still delivered, and a
beat dropped for want of a credit is still checked. The carrier takes the
packet's length and tag from ``pkt_tuser`` of its first beat and ignores
``pkt_tuser`` on the others. It takes as many beats as that length needs,
and uses ``pkt_tlast`` only to skip a packet.

A packet of length 0 waits for a current region and meets the tag rules
like any packet (section Packing), so a stale one counts in ``DISCARDED``
and a newer one closes the region. With the current tag it is skipped up
to its ``pkt_tlast`` beat, writes nothing and is not counted.

A packet whose length disagrees with its beats, a beat lost for want of a
credit, or a change of ``pkt_tdest`` inside a packet puts the carrier out of
step with the packet stream. It then takes bytes of the following packets
into this one, or starts a packet inside another, so its codewords are
undefined from there on, and it can wait inside a packet for beats that
never come, which stalls its frames. Only a core reset restores it. No port
hangs, and every beat's credit is still returned.

Grants and regions
------------------

Each grant describes one region of one carrier's next frame. The first
region of a frame is its multicast region, and the rest are per-terminal
regions. A region is a whole number of codewords with one modulation, code
rate, block size and scale.

.. list-table:: ``grant_tdata`` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - 2:0
     - ``carrier``
     - 0 to 7
   * - 6:3
     - ``tag``
     - region number, which the scheduler counts for each carrier modulo 16,
       rejected regions included
   * - 7
     - ``last``
     - this region ends the frame
   * - 10:8
     - ``mod``
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM, 4 1024-QAM, 5 4096-QAM
   * - 14:11
     - ``rate``
     - 0 to 10 for 1/4, 1/3, 2/5, 1/2, 3/5, 2/3, 3/4, 4/5, 5/6, 8/9, 9/10
   * - 15
     - ``short``
     - 1 for blocks of N = 16,200 coded bits, 0 for N = 64,800
   * - 27:16
     - ``codewords``
     - 1 to 4,095
   * - 39:28
     - ``scale``
     - unsigned level scale of the region
   * - 63:40
     - reserved
     - ignored

A symbol carries C = 2 x (``mod`` + 1) bits, and a region of ``codewords``
blocks carries ``codewords`` x N / C symbols. The payload K of a codeword is
N times the code rate: 16,200, 21,600, 25,920, 32,400, 38,880, 43,200,
48,600, 51,840, 54,000, 57,600 and 58,320 bits for normal blocks, and a
quarter of each for short blocks (4,050 to 14,580).

The top does not check the tag. It passes it on to the carrier, which
compares it with the tags of the packets (section Packing), so two accepted
regions with the same tag are both packed in turn.

Region credits work like packet credits. After reset the scheduler holds
``REGION_CREDITS`` (4) credits for each carrier, spends one per grant and
gets one back for each pulse of ``grant_credit[k]``. The top keeps its own
count of each carrier's credits. A grant takes a credit from it when the
grant is checked, if there is one, and the credit comes back when the
carrier has packed the region, or at once when the grant is rejected for a
reason other than a missing credit. A grant rejected for a missing credit
takes no credit, so none comes back for it.

The top keeps a running boundary for each carrier, the number of symbols of
the current frame that accepted regions already cover. It checks each grant
in this order, rejects it on the first rule that it breaks, and counts it in
``REJECTED[k]`` with the reason in ``REJECT_INFO``.

.. list-table::
   :header-rows: 1

   * - reason
     - rule that the grant breaks
   * - 1
     - the top's count of the carrier's region credits is 0
   * - 2
     - ``mod`` above 5, ``rate`` above 10, or ``codewords`` of 0
   * - 3
     - the boundary plus the region's symbols exceeds ``FRAME_LEN[k]``
   * - 4
     - block order: a normal block follows a short one whose C x ``LANES``
       is above 12

The sum for reason 3 is formed at full width, up to 27 bits for the
region's symbols, so a region of 2^24 symbols or more is always rejected and
nothing wraps. An accepted grant moves the boundary on by its symbols, and
to 0 if ``last`` is set. ``FRAME_LEN[k]`` is therefore the largest frame.
A frame may end earlier, with any accepted grant that has ``last`` set. A
rejected grant is discarded whole, its ``last`` flag too, so the frame then
goes on with the carrier's next accepted grant and ends only at an accepted
grant with ``last`` set. To end such a frame, the scheduler sends a grant
with ``last`` set that fits the rest of the frame.

The top neither clears nor clamps the boundary when ``FRAME_LEN[k]`` is
written. If you write a value below the boundary in mid-frame, every grant
of that carrier is rejected for reason 3 until ``FRAME_LEN[k]`` is raised
again or a core reset clears the boundary, and the frame cannot end.
Change ``FRAME_LEN[k]`` between frames, when ``BOUNDARY[k]`` reads 0.

The block order rule looks at the carrier's last accepted region, across
frames. It is needed only where a short block is read faster than the
normal block after it can be written. A normal block is 1,013 coded words
and is written as C x ceil(R / 64) words, one a cycle, 1,014 to 1,020
writes. A short block is read in 16,200 / (C x ``LANES``) cycles. At one
lane C x ``LANES`` is at most 12, so the shortest such read, a short
4096-QAM block in 1,350 cycles, is still longer than the 1,020 writes of
any normal block. No grant is then rejected for reason 4, and a normal
block may follow a short block of any modulation.

.. list-table:: Grant timing
   :header-rows: 1

   * - event
     - cycle
   * - grant handshake at ``grant_*``
     - 0
   * - ``FRAME_LEN[k]`` used for reason 3, as the register holds it
     - 3
   * - the grant is checked, against the credit count and boundary as
       they stand then
     - 5
   * - ``BOUNDARY[k]`` and ``REJECT_INFO`` hold the result
     - 6
   * - ``REJECTED[k]`` holds the count
     - 7
   * - the descriptor of an accepted grant is at the partition's pin flop
     - 7
   * - ``grant_credit[k]`` pulse for a grant rejected for reasons 2 to 4,
       when no other credit of the carrier is waiting
     - 7

``grant_tready`` is low only in reset, so no carrier holds up the grants of
another, and one grant is taken every cycle. Grants for one carrier in
consecutive cycles are checked exactly as if they had been sent further
apart, each against the boundary that the one ahead left.

The top counts a region credit from the cycle of its ``grant_credit[k]``
pulse. A grant is checked in cycle 5, so a grant taken in cycle p - 5 or
later, for a pulse in cycle p, uses that credit, and one taken earlier while
the count is 0 is rejected for reason 1. Credits due to one carrier are
queued as a count, and one pulse leaves in each cycle while the count is
not 0. Credits are alike, so their order does not matter. At most 2 join the queue in one
cycle (one from the carrier, one from a rejected grant), and the queue never
holds more than the carrier's 4 credits.

Packing
-------

Each carrier packs the packets tagged with its current region, which is the
oldest accepted region that it has not finished. The region's codewords
form one byte stream of B = floor(K / 8) bytes per codeword, each byte most
significant bit first (byte 0 of a codeword in bits 63:56 of its word 0).
Each packet is written as a 2-byte length header (the length, high byte
first) followed by its bytes, and may continue from one codeword into the
next of the same region. A header never straddles two codewords. When
exactly 1 byte is left in a codeword at the start of a packet, that byte is
padding and the packet starts in the next codeword. A header of 0 marks the
rest of its codeword as padding. Padding bytes are 0, and so are the
K - 8B bits after the last byte of each codeword.

The carrier looks at the tag P of the packet at the head of its buffer
against the current region's tag T.

.. list-table::
   :header-rows: 1

   * - (P - T) mod 16
     - action
   * - 0
     - the packet is packed, or dropped and counted in ``DROPPED_LONG`` if
       its header and bytes do not fit the rest of the region
   * - 1 to 7
     - the region is closed. Its current codeword is padded, and its
       remaining codewords are sent as padding only. The packet then waits
       for the next region.
   * - 8 to 15
     - the packet belongs to a region that has ended or was rejected. It is
       discarded and counted in ``DISCARDED``.

A packet fits when its length plus 2 is at most the bytes of the region not
yet used, or its length plus 3 when exactly 1 byte is left in the current
codeword. Used bytes are the headers and bytes of the packets packed so far,
the single bytes skipped before a header, and the padding of codewords
closed by ``PAD_TIMEOUT``. An exact fill fits. The fit uses the length in
``pkt_tuser`` only.

A packet waits in the buffer while the carrier has no current region. The
credits of dropped and discarded beats are returned as usual. A region is
closed by a newer tag even when its current codeword is empty, and every
remaining codeword then goes out as padding only. Those codewords count in
``CODEWORDS`` but not in ``PADDED``.

When the carrier is between packets with its buffer empty for
``PAD_TIMEOUT`` cycles in a row, it pads the current codeword to its end,
or sends a codeword of padding only if the current one is empty, and counts
it in ``PADDED``. The idle cycles and the pad follow these rules.

- A cycle is idle when the carrier has a current region, is not inside a
  packet or padding a codeword, and its buffer is empty. The idle count
  runs in such cycles whatever ``enc_out<k>_tready`` does and however many
  codewords are inside the encoder. It does not run while the carrier has
  no current region.
- Any cycle that is not idle restarts the count, as does the pad itself. A
  beat arriving, or a packet or a padded codeword ending, therefore starts
  a new run.
- With ``PAD_TIMEOUT`` = T above 0, the pad starts in the cycle after T
  idle cycles in a row, if that cycle is idle too. With T = 1 the pad
  starts in the second idle cycle.
- The count is 8 bits wide and stops at 255. A ``PAD_TIMEOUT`` of 0 turns
  the pad off, which is meant for test only, because a region that runs out
  of packets then never ends. The count still runs while it is 0.
- A new ``PAD_TIMEOUT`` value T is compared with the running count from
  cycle 6 after the write's handshake, so the pad starts in cycle 7, or in
  cycle a + T of the run (table below) if that is later. Up to cycle 6 the
  old value applies.

At the pins, a beat taken in cycle h is at the head of an empty buffer in
cycle h + 4, and a run starts in the cycle a that the table gives.

.. list-table:: Start of an idle run
   :header-rows: 1

   * - the run follows
     - cycle a
   * - a packet that leaves bytes free in its codeword, a dropped or
       discarded packet, or a skipped packet of length 0
     - p - 2, for the ``pkt_credit[k]`` pulse p of the packet's last beat
   * - a region becoming current, also when a pad or an exact fill has
       ended the region before
     - the later of 22 after its grant's handshake, when the carrier took
       no other grant in the 13 cycles before, and g - 1, for the
       ``grant_credit[k]`` pulse g of the region before, when no other
       credit of the carrier waits in the top's queue
   * - a pad, or a packet that fills its codeword to the last byte, when
       the region stays current
     - free, from 2 cycles after the pad starts, or from p - 2 after the
       packet, up to 3 cycles before the codeword's ``tlast`` word is first
       valid on ``enc_out<k>_*``

With T above 0 the carrier pads in cycle a + T when its next beat is taken
in cycle a + T - 3 or later, and does not pad when the beat is taken in
cycle a + T - 4 or earlier. Where a is free, a checker must accept either
outcome for a beat taken between the two cycles that the bounds of a give,
and may rely on the outcome outside them. Either way a pad starts only
between packets. The codeword then holds the packets up to the gap, zeros
to its end, and the next packet starts the next codeword. The pad bytes
count as used bytes in the fit of later packets of the region.

The carrier compares tags only when a packet is at the head of its buffer
and a region is current. With ``PAD_TIMEOUT`` at 0, the order in which a
grant and its packets reach the carrier therefore changes only when they are
packed. With T above 0 it changes what is packed as well, unless the
region's first beat is taken in cycle a + T - 4 or earlier, which for a
carrier with no other region is 18 + T cycles after the grant's handshake.
A region whose packets come later is current without them, so its current
codeword goes out as padding only, and so does another after every further
run of T idle cycles. Each such codeword counts in ``PADDED`` and leaves
the region one codeword less for its packets, which can then be dropped in
``DROPPED_LONG``.

The timeout bounds the wait, so the symbol port keeps its rate even when the
engine has no packets for a region, for any ``PAD_TIMEOUT`` from 1 to 255
(the specification, section Padding and region credits, derives the
margin).

Each codeword's K payload bits are scrambled by the sequence of
1 + x^14 + x^15 from the state ``100101010000000`` (stage 1 to 15), restarted
at every codeword. At each bit the output is stage 14 XOR stage 15, which is
XORed into the payload bit and shifted into stage 1. The codeword is sent on
``enc_out<k>_*`` as ceil(K / 64) words, payload bit ``64j + b`` in bit
``63 - b`` of word ``j``, with zeros after bit K.

The carrier sends each word as soon as it is packed, so ``enc_out<k>_tvalid``
rises before the whole codeword is packed and can fall inside a codeword
while the carrier waits for a beat. The cycle of each word is free. A
checker may rely on the content and order of the words, on ``tlast`` being
on word ceil(K / 64) - 1 of each codeword, on no word being lost while
``enc_out<k>_tready`` is low, and on at most 64 bits a cycle.

At most 3 codewords may be inside the encoder at once, and the carrier
starts no fourth. A codeword counts as inside from the cycle in which the
carrier packs its first byte through the cycle in which the interleaver
writes its last column word, 2 or 3 cycles after its ``enc_in<k>_tlast``
word is taken.

The region credit goes back when the carrier has packed the region's last
byte, 3 cycles before its ``grant_credit[k]`` pulse when no other credit of
the carrier is waiting. The region's last words can still be on their way to
the encoder then, so the pulse can come before the region's last
``enc_out<k>_*`` word is taken, and any number of cycles before it while
``enc_out<k>_tready`` is low. With ``enc_out<k>_tready`` high it comes about
one cycle before that word. A checker must not tie the pulse to the encoder
stream. It may rely on one pulse for each accepted region, in the order in
which the carrier finishes them.

Interleaving and mapping
------------------------

The encoder returns each codeword as ceil(N / 64) words, 1,013 for a normal
block and 254 for a short one, coded bit ``64j + b`` in bit ``63 - b`` of
word ``j``. Bits after N are ignored. The encoder may hold
``enc_out<k>_tready`` low, and the carrier then waits with no word lost, but
the symbol rate holds only while it takes the payload words at the rate
that they are offered. It may return a codeword's first coded words before
it has taken that codeword's last payload word. It must return the first
coded word within 300 cycles of the last payload word, and leave at most
300 cycles of gaps in all inside a coded codeword while
``enc_in<k>_tready`` is high. Nothing in the block checks these two
limits. An encoder that breaks them can leave a frame without data, which
counts as a stall in ``MISSED``, and has no other effect.

The carrier ends each coded block at its ``enc_in<k>_tlast`` word, and
counts no words. ``tlast`` must be on word ceil(N / 64) - 1 exactly. It is
neither checked nor counted. An early ``tlast`` leaves the block short, and
the carrier then waits for it with ``enc_in<k>_tready`` low until a core
reset. A late or missing ``tlast`` lets the words after the block run into
the next block, whose symbols are then undefined.

``enc_in<k>_tready`` is registered and is high while the carrier's two-word
input buffer is sure to have room. The buffer fills, and tready falls, in
normal operation while the interleaver writer takes no words, which happens
in three cases.

- No block has been started, because both halves of the interleaver still
  hold blocks that the reader has not fetched in full. A half is freed in
  the cycle after the reader fetches the last words of its block, which is
  up to 192 symbols before that block's last symbol is sent.
- The writer's two-word window is full, for a cycle where a coded word
  straddles two columns.
- From the ``tlast`` word until the block's last column word is written,
  2 or 3 cycles.

The cycles of the second and third cases are free. A checker may rely on no
coded word being lost and on ``enc_in<k>_tready`` being low for at most 3
cycles in a row while a half is free.

The carrier writes the block's N bits column by column into a row-column
interleaver of C columns and R = N / C rows, so coded bit ``i`` lands in
column ``i div R``, row ``i mod R``. Symbol ``r`` of the block is row ``r``,
read across the columns, and bit ``y_j`` of the symbol is column ``j``.

Bits ``y_0`` to ``y_(m-1)`` (m = C / 2, ``y_0`` most significant) are the
binary-reflected Gray code of the I level, and ``y_m`` to ``y_(C-1)`` that
of the Q level. n is the integer that the code stands for, so that
n XOR (n >> 1) equals the bits read as a binary number. The level is
L = 2n - (2^m - 1), and the normalized level is L x 2^(6 - m), an odd
multiple of 2^(6-m) within plus and minus 63. The output is

    ``sym = clamp(floor(L x 2^(6-m) x scale / 32), -2048, 2047)``

with the region's ``scale``. A scale of 1,024 puts the outermost 4096-QAM
level at plus or minus 2,016 and the QPSK levels at plus or minus 1,024.
For 16-QAM (m = 2) the bits 00, 01, 11 and 10 give n = 0, 1, 2 and 3 and
the levels -3, -1, 1 and 3, which a scale of 1,024 maps to -1,536, -512, 512
and 1,536.

Symbols go out in order, one a cycle (``LANES`` = 1), 1 GBd per carrier.
Each symbol is mapped with the modulation and scale of its own block, the
first symbol after a block boundary included. Within a frame
``sym<k>_valid`` is high in every cycle, except in a stall (section
Frames).

Frames
------

A frame is the run of accepted regions of a carrier that starts with the
first region accepted after reset, or the first after a region with
``last`` set, and ends with the next region that has ``last`` set.

The carrier looks at the strobe in cycle 2, when its pin flop holds it. It
starts a frame then if no frame is being sent and the frame's first block is
ready. Its first symbol is out with ``sym<k>_sof`` high in cycle
``SOF_LATENCY`` (8), on every carrier in the same cycle. The frame's regions
follow without a gap until the end of its last region, and the symbol port
is then idle until the frame that a later strobe starts.

A block is ready at most 64 cycles after its last coded word is taken on
``enc_in<k>_*``, and 12 to 23 cycles after it when the interleaver's
reader is idle. A strobe at least 62 cycles after that word therefore finds it ready.
For a strobe nearer than that, whether it starts the frame or counts as
missed is free, and a checker must accept either. The scheduler's rules
below keep legal traffic away from that window.

.. list-table:: Frame timing
   :header-rows: 1

   * - event
     - cycle
   * - ``frame_strobe`` high at the pin
     - 0
   * - the carrier checks the strobe
     - 2
   * - ``STATUS`` bit 4 is set, for a frame that starts
     - 3
   * - ``FRAMES`` holds the count, or ``MISSED`` for a missed strobe
     - 4
   * - first symbol with ``sym<k>_sof``
     - 8

A frame is being sent from cycle 3 after its strobe through cycle L - 5,
for a last symbol in cycle L. ``STATUS`` bit 4 shows that window. A strobe
in cycle L - 7 or before is therefore missed, and one in cycle L - 6 or
after can start the next frame, whose first symbol is then in cycle L + 2
at the earliest. A strobe in cycles 1 to 7 after an
accepted one is always missed.

``frame_strobe`` is sampled in every cycle and not edge-detected. A strobe
held high for n cycles starts at most one frame, and each of its other
cycles counts in ``MISSED``. A strobe while the core domain is in reset is ignored and not
counted. One in the first cycle after the reset, cycle 5 in section Clocks
and resets, is taken like any other, so it counts in ``MISSED`` because no
block is ready then. A carrier that has no regions counts every strobe in
``MISSED``.

Each later block of a running frame must be written in time. Its first
symbol is due in cycle S, the strobe's cycle plus 8 plus the frame's symbols
ahead of it, and its last coded word must be taken on ``enc_in<k>_*`` in
cycle S - M or earlier, with M from the table. M does not depend on the
block ahead or on gaps in the coded stream.

.. list-table:: Cycles M from the last coded word to the block's first symbol
   :header-rows: 1

   * - block
     - QPSK
     - 16-QAM
     - 64-QAM
     - 256-QAM
     - 1024-QAM
     - 4096-QAM
   * - normal
     - 18
     - 20
     - 21
     - 23
     - 26
     - 28
   * - short
     - 17
     - 19
     - 21
     - 23
     - 25
     - 28

A block whose last coded word comes later stalls the frame. The carrier
holds ``sym<k>_valid`` low until the block is ready, counts the stall in
``MISSED`` once, and goes on with ``sym<k>_sof`` low. The cycle in which it
goes on is free. A checker may rely on the order and values of the symbols,
which are those of the frame without the stall.

Both a missed strobe and the start of a stall can fall in one cycle.
``MISSED`` then counts both, one cycle apart, so it goes up by 2. No counter
goes up by more than 1 in a cycle.

The scheduler must keep three rules. It sends grants against region
credits. It keeps the block order rule above. It gives each frame a strobe
period of at least the frame's symbols divided by ``LANES`` plus 16 cycles,
which at one lane is the frame's symbols plus 16, and sends the grants of a
frame's first block at least 3,000 cycles before its strobe. The rules do
not bound the grants of later regions, so a later region granted too late
for its blocks to be written in time stalls the frame, and the stall counts
in ``MISSED``.

Registers
---------

The AXI4-Lite slave decodes ``axil_awaddr`` and ``axil_araddr`` bits 11:2,
so address bits 1:0 are ignored and an unaligned address reaches the aligned
register. It takes one access at a time.

- An idle slave that samples both ``AWVALID`` and ``WVALID`` high at an
  ``axil_aclk`` rising edge E raises ``AWREADY`` and ``WREADY`` together
  after E, for one cycle, so the handshake is at edge E + 1. With
  ``AWVALID`` alone the slave waits for ``WVALID``.
- An idle slave that samples ``ARVALID`` high at edge E, and not both write
  valids, raises ``ARREADY`` after E for one cycle, and the handshake is at
  E + 1.
- When both write valids and ``ARVALID`` are sampled at the same edge, the
  slave takes the write. ``ARREADY`` stays low, and the read waits until
  the write's response has been taken. With ``AWVALID`` alone and
  ``ARVALID``, the read goes first. A read sampled at an earlier edge than
  the write valids is taken first, so a write cannot overtake it.
- The readies stay low from the handshake until the response has been taken
  and the core side is idle again. ``BREADY`` or ``RREADY`` held low
  therefore holds off the next access.

The table counts ``clk`` cycles from the address handshake, which happens at
the ``axil_aclk`` rising edge that ends cycle 0. ``axil_aclk`` rises at the
edge that ends every even cycle.

.. list-table:: Register access timing
   :header-rows: 1

   * - event
     - top register or unmapped address
     - carrier register
   * - address (and write data) handshake
     - 0
     - 0
   * - ``cfg_req`` at the partition's pin
     -
     - 4
   * - a read returns the value that the register holds in cycle
     - 3
     - 5
   * - a write's new value, or a counter cleared, from cycle
     - 4 (a counter or ``REJECT_INFO`` 5)
     - 6
   * - ``BVALID`` or ``RVALID`` high from cycle
     - 7
     - 11
   * - the earliest handshake of the next access, with ``BREADY`` or
       ``RREADY`` held high
     - 12
     - 16

So the response is valid at the fourth ``axil_aclk`` rising edge after the
handshake for a top register or an unmapped address, and at the sixth for
a carrier register. A write always lands before its response is valid. No
register changes when it is read.

An access to an address outside the map below gets SLVERR, and a read there
returns 0. Unmapped are 0x010 to 0x01C, 0x0A0 to 0x0FC and 0x200 to 0xFFF,
and a write there has no effect. A write to a read-only register is ignored
with OKAY, except that a write to ``REJECT_INFO`` clears it. A write updates the bytes of a read-write register whose
``axil_wstrb`` bit is set. A write with any strobe bit set clears a counter
or ``REJECT_INFO``, with OKAY, and a write with no strobe bit set changes
nothing and also gets OKAY. Unused register bits read 0, and writes to them
are ignored. Counters are 16 bits, go up by at most 1 in a cycle, and stop
at 65,535.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x444C4642
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x00000421
     - bits 3:0 ``LANES`` (1), 7:4 ``PKT_CREDITS`` (2), 11:8
       ``REGION_CREDITS`` (4)
   * - 0x008
     - ``REJECT_INFO``
     - RO, a write clears it
     - 0
     - last rejected grant: bit 31 valid, 6:4 reason, 2:0 carrier, other
       bits 0. A new rejection overwrites an older one.
   * - 0x00C
     - ``MALFORMED``
     - counter
     - 0
     - malformed packet beats
   * - 0x020 + 4k
     - ``NO_CREDIT[k]``
     - counter
     - 0
     - beats for carrier ``k`` dropped without a credit
   * - 0x040 + 4k
     - ``REJECTED[k]``
     - counter
     - 0
     - grants for carrier ``k`` rejected
   * - 0x060 + 4k
     - ``FRAME_LEN[k]``
     - RW, bits 23:0
     - 0
     - largest number of symbols in a frame of carrier ``k``
   * - 0x080 + 4k
     - ``BOUNDARY[k]``
     - RO, bits 23:0
     - 0
     - running boundary of carrier ``k`` in symbols
   * - 0x100 + 0x20k + 4j
     - carrier ``k`` register ``j``
     - below
     -
     -

.. list-table:: Carrier registers
   :header-rows: 1

   * - j
     - name
     - access
     - reset
     - description
   * - 0
     - ``PAD_TIMEOUT``
     - RW, bits 7:0
     - 64
     - idle cycles before a codeword is padded, 0 turns the timeout off
   * - 1
     - ``STATUS``
     - RO
     - 0
     - bits 2:0 regions in the carrier's queue and not yet packed, the
       current one included, bit 4 frame being sent
   * - 2
     - ``CODEWORDS``
     - counter
     - 0
     - codewords sent to the encoder
   * - 3
     - ``FRAMES``
     - counter
     - 0
     - frames started
   * - 4
     - ``DISCARDED``
     - counter
     - 0
     - packets discarded for a stale tag
   * - 5
     - ``DROPPED_LONG``
     - counter
     - 0
     - packets dropped for not fitting their region
   * - 6
     - ``PADDED``
     - counter
     - 0
     - codewords closed by ``PAD_TIMEOUT``
   * - 7
     - ``MISSED``
     - counter
     - 0
     - frame strobes ignored and frames stalled

The counters and ``STATUS`` change in these cycles, counted as the table
gives. The register holds the new value from the cycle given, and a read
that returns the value of that cycle or a later one sees it.

.. list-table:: When counters and status change
   :header-rows: 1

   * - register
     - event, cycle 0
     - new value from cycle
   * - ``MALFORMED``, ``NO_CREDIT[k]``
     - the beat's handshake
     - 3
   * - ``REJECTED[k]``, ``REJECT_INFO``
     - the grant's handshake
     - 7 and 6
   * - ``BOUNDARY[k]``
     - the grant's handshake
     - 6
   * - ``STATUS`` bits 2:0, up
     - the grant's handshake
     - 8
   * - ``STATUS`` bits 2:0, down
     - the ``grant_credit[k]`` pulse that returns the region's credit
     - -2 when the carrier has no other ``grant_credit[k]`` pulse in cycle
       -1, else free from -5 to -2, because the top queues at most 4 credits
       of the carrier (section Grants and regions)
   * - ``FRAMES``, ``MISSED`` for a strobe
     - ``frame_strobe`` at the pin
     - 4
   * - ``MISSED`` for a stall
     - the first cycle of the stall at the symbol pins
     - -3, so the count leads the gap
   * - ``STATUS`` bit 4
     - ``frame_strobe`` at the pin, and the frame's last symbol in cycle L
     - 3, and low from L - 4
   * - ``CODEWORDS``
     - the codeword's ``tlast`` word first valid on ``enc_out<k>_*``
     - 0 when ``enc_out<k>_tready`` was high in the 2 cycles before it,
       else free, from 2 cycles after word ceil(K / 64) - 3 of the codeword
       is first valid up to 0
   * - ``DISCARDED``, ``DROPPED_LONG``
     - the ``pkt_credit[k]`` pulse of the packet's first beat
     - -2
   * - ``PADDED``
     - the pad starts, in cycle a + T of section Packing
     - 2

A read that samples ``CODEWORDS`` inside its window returns the old or the
new count, and a checker must accept either. Before the window it returns
the old count, and after it the new one.

Where requests meet
-------------------

Requests that meet on one register or resource have these outcomes.
Register cycles count from the address handshake as in section Registers.
A write to ``FRAME_LEN`` lands at the edge that ends cycle 3, a clear of a
top counter or of ``REJECT_INFO`` at the edge that ends cycle 4, and a
carrier register's write or clear at the edge that ends cycle 5.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an AXI4-Lite write and read offered at the same ``axil_aclk`` edge
     - the write is done first, and the read is taken after the write's
       response, so a read of the same register returns the new value
   * - two accesses to one register
     - done in the order that the slave accepts them, one at a time
   * - a write to ``FRAME_LEN[k]`` and a grant for carrier ``k``
     - a grant taken in the cycle of the write's handshake, or before, uses
       the old value, and a grant taken in any later cycle uses the new one
   * - a write to ``FRAME_LEN[k]`` with some strobe bits clear, and a grant
     - each write lands whole at its own edge, so a grant taken between two
       partial writes uses the bytes of the first with the old others
   * - ``REJECT_INFO`` cleared and a grant rejected in the cycle in which
       the clear lands
     - the rejection is recorded. A rejection in an earlier cycle is
       cleared.
   * - a counter cleared and incremented in the cycle in which the clear
       lands
     - the counter reads 1, also when it had stopped at 65,535
   * - ``MISSED`` cleared while a strobe and a stall are counted
     - the clear keeps the event of its own cycle, and the second event
       counts in the next cycle, so the counter reads 1 or 2
   * - a write to ``PAD_TIMEOUT`` while a timeout runs
     - as section Packing gives for a new ``PAD_TIMEOUT`` value
   * - a packet credit pulse and a beat for one carrier whose count is 0
     - the beat is taken if it comes 2 cycles before the pulse or later,
       because the top counts the credit one cycle ahead of the pin, and
       dropped if earlier
   * - a region credit pulse and a grant for one carrier whose count is 0
     - the grant is accepted if it was taken 5 cycles before the pulse or
       later, and rejected for reason 1 if earlier
   * - a region credit from the carrier and one from a rejected grant in one
       cycle
     - both are returned, in consecutive cycles
   * - a grant and a packet of its region for one carrier in one cycle
     - the packet waits in the buffer until the region is current. With
       ``PAD_TIMEOUT`` above 0 the order of a grant and its packets can
       change what is packed, as section Packing gives
   * - a carrier's next beat and its pad timeout
     - the beat prevents the pad if it is taken in cycle a + T - 4 or
       earlier, and comes after it if taken in cycle a + T - 3 or later
       (section Packing)
   * - credit pulses of different carriers in one cycle
     - independent. Each carrier has its own credit count and queue at the
       top, so any set of ``pkt_credit`` or ``grant_credit`` bits can pulse
       in one cycle, and each pulse returns one credit of its own carrier
   * - beats or grants for two carriers in one cycle
     - cannot occur, because each port takes one beat or one grant a cycle
   * - a grant and a frame strobe in one cycle
     - independent, and the order is free, because a frame starts only from
       blocks already written
   * - a strobe while a frame is being sent
     - counted in ``MISSED``, see section Frames for the exact window
   * - ``rst_n`` in the middle of a packet, a grant or a codeword
     - a beat or a grant taken up to the edge that ends cycle 4 after the
       pin falls, and an ``enc_out<k>_*`` or ``enc_in<k>_*`` word taken up
       to the edge that ends cycle 5, is taken and lost with the reset. A
       packet cut so must be started afresh after the reset
   * - ``rst_n`` during an AXI4-Lite access
     - as in section Clocks and resets
   * - ``axil_aresetn`` during an access
     - the access is abandoned, as in section Clocks and resets
   * - ``rst_n`` and ``axil_aresetn`` together
     - as in section Clocks and resets, counting the running ``axil_aclk``
       edges across the stop

Partition port
--------------

``dlfb_carrier`` has the same ``clk``, ``enc_out_*``, ``enc_in_*`` and
``sym_*`` ports as one carrier group of the top, without the carrier number,
and these links to the top. Every port but ``scan_en`` and ``test_mode`` is
registered inside the partition next to its pin, ``rst_n`` included. The
top sends the core reset from its synchronizer through one link flop per
partition, and the partition adds its pin flop and one more stage, so every
partition leaves reset on the same edge as the top's units. Partition
cycles below count at the partition's pins.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rst_n``
     - 1
     - in
     - core reset from the top's link flop, active low, synchronous. The
       units are reset at the edge that ends cycle 2, counting the first
       cycle in which it is low at the pin as cycle 0.
   * - ``frame_start``
     - 1
     - in
     - the frame strobe from the top's strobe register, one cycle after
       ``frame_strobe``, so that the partition's pin flop holds it in cycle
       2
   * - ``pkt_valid``, ``pkt_data``, ``pkt_last``, ``pkt_user``
     - 1, 512, 1, 20
     - in
     - packet beats for this carrier, against credits, 2 cycles after their
       handshake at the top
   * - ``pkt_credit``
     - 1
     - out
     - one pulse per beat that leaves the buffer, in the cycle after it
       leaves
   * - ``rgn_valid``, ``rgn_data``
     - 1, 37
     - in
     - accepted region descriptors (scale, codewords, short, rate, mod, last
       and tag, from bit 36 down), 6 cycles after the grant's handshake
   * - ``rgn_credit``
     - 1
     - out
     - one pulse per region packed, in the cycle after its last byte
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_wstrb``
     - 1, 1, 3, 8, 4
     - in
     - register access, one outstanding, with bits 7:0 of the write data.
       ``cfg_wstrb[0]`` gates the ``PAD_TIMEOUT`` update, and any bit of
       ``cfg_wstrb`` lets a write clear a counter.
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - access done, with read data. ``cfg_req`` is a one-cycle pulse for
       each access, and ``cfg_ack`` answers it once, 2 cycles later. The
       write or clear takes effect at the edge before ``cfg_ack``, and the
       read data is the register's value in the cycle after ``cfg_req``.
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains on ``clk``
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan controls
