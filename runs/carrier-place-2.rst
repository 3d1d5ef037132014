carrier-place-2: partition placed with the corrected south-port budgets
======================================================================

Same RTL as carrier-place-1 apart from the symbol lanes now zeroed in the
reset cycle, with the south-port budgets of the specification's plus the
top's wire. Made by ``make carrier-place carrier-report``.

.. image:: images/carrier-place-2.png

The SRAMs stand in two rows of four in the middle with their 8 um channels
to the west, the packer fills the north third, and the gather, mapper and
south port flops fill the south band. The M5 straps run north to south.

::

    Timing, mode func
    tns max 0.00
    wns max 0.00
    worst slack max 4.53
    worst slack min -12.98

In the ``shift`` and ``capture`` modes, at 10 ns, setup is met with +8,734 ps
at the worst endpoint and hold reads -11.3 ps before repair. OpenSTA passes
no clock through a clock gate whose test pin is held at 1, so in those modes
it leaves the flops behind the gates untimed; ``signoff`` times them.

Hold (-13.0 ps) is before hold repair, which comes with the clock tree. The
worst setup path left is a partition output flop to ``cfg_rdata`` at +4.5 ps.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - synthesis
     - placement
   * - ``u_packer``
     - 8,040
     - 7,468
   * - ``u_ilv_rd``
     - 6,728
     - 6,450
   * - ``u_ilv_wr``
     - 3,226
     - 2,977
   * - ``u_ingress``
     - 2,340
     - 2,243
   * - ``u_mapper``
     - 2,233
     - 2,107
   * - ``u_ilv_mem``
     - 2,193
     - 2,181
   * - ``u_regions``
     - 1,897
     - 1,774
   * - ``u_regs``
     - 793
     - 727
   * - ``u_symbols``
     - 162
     - 155
   * - partition level (port flops, buffers)
     - 2,559
     - 3,865
   * - total
     - 30,171
     - 29,947

Threshold mix after placement: LVT 32.5%, RVT 45.5%, SLVT 22.0%. At
synthesis SLVT was 26.1%, over the specification's 25%; repair moved cells
off SLVT.

Sizing. The same RTL synthesized at one lane gave 28,077 cells, so a lane
costs about 1,900 cells here, not the 3,100 that the plan estimated. Placement
changed the count by -0.7% before the clock tree; with the plan's 20% for the
tree and repair, the projection is about 36,000 placed cells at two lanes and
33,400 at one. Neither comes near 24,000: the excess is in the packer, the
ingress buffer and the read-side word queues, whose flops (6,988) are half
again the plan's 4,480. The rule of the plan would pick one lane, but one
lane does not bring the partition to its size and halves the symbol rate, so
``LANES`` stays at 2 until the area of those units has been worked on. This
is listed as open.

Not checked in this run: clock tree, routing, hold repair, and any figure
after extraction.
