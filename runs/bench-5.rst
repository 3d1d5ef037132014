bench-5: AXI4-Lite read priority, the master's reset in the ready cycle, and power-up
=====================================================================================

Three faults of the AXI4-Lite slave ``u_axil`` were mended in
``rtl/top/dlfb_axil.sv``, and each has a test that failed on the slave
before the change and passes after it. The bridge needed no change, since
each cause lay in the slave.

- A read sampled at an earlier edge than the write valids now goes first. A
  flag is set at each edge where ``ARVALID`` is high and ``AWVALID`` and
  ``WVALID`` are not both high, kept while ``ARVALID`` stays high, and
  cleared when the read is taken. Before, a write offered at the edge after
  the previous write's response overtook the waiting read.
- ``WRITE_ACCEPT`` and ``READ_ACCEPT`` go back to ``IDLE`` when the valids
  are low at the edge that ends the ready cycle. Before, a master reset that
  dropped the valids before that edge still had its write carried out.
- The core-domain hold flag clears ``request`` in every state. Before, a
  request held from power-up outside ``WAIT`` reached the bridge before the
  slave's own reset came through its synchronizer.

Tests added
-----------

- ``registers`` run: a write and a read offered at one edge with a second
  write offered at the edge after the first write's response, and a read
  offered while a carrier write runs, followed by a second write. The read
  must return the first write's value.
- ``registers`` run: ``axil_aresetn`` falls in the ready cycle of a write
  and of a read, between edges and sampled at the edge that takes the
  valids, on ``FRAME_LEN[1]`` and on carrier 2's ``PAD_TIMEOUT``. The
  register must keep its old value, and an access offered as the pin rises
  must have its handshake at the fourth edge.
- ``make axil-powerup`` (``scripts/axil_powerup_sim``,
  ``tests/cases/axil_powerup_tb.sv``): the RTL in Icarus, with the slave
  started in ``IDLE``, ``WRITE_RESPONSE`` or ``READ_RESPONSE`` holding a
  write request and its reset synchronizer high, powered up as the
  interface specification gives it. Every register that the request names
  must read its reset value. ``make axil-powerup-fault`` removes the clear
  of the request and must see the check fail.

On the slave before the change, the bench's ``registers`` run failed::

    BENCH ERROR t=4999000 cycle 4998: read priority round 0: the read of 060 returned 00000002, expected 00000001 from the write before it
    BENCH ERROR t=5063000 cycle 5062: read priority round 1: the read of 140 returned 00000016, expected 0000000b from the write before it
    BENCH ERROR ... write of FRAME_LEN[1], reset between edges: 064 reads 00001011 (response 0) after the abandoned access, expected 00001000
    BENCH ERROR ... write of PAD_TIMEOUT[2], reset between edges: 140 reads 00000051 (response 0) after the abandoned access, expected 00000040
    BENCH ERROR ... write of FRAME_LEN[1], reset sampled at the edge: 064 reads 00001011 (response 0) after the abandoned access, expected 00001000
    BENCH ERROR ... write of PAD_TIMEOUT[2], reset sampled at the edge: 140 reads 00000051 (response 0) after the abandoned access, expected 00000040

and the power-up simulation failed from each start state::

    axil_powerup: FRAME_LEN[0] reads 00123456, expected its reset value 00000000
    axil_powerup: PAD_TIMEOUT[2] reads 000000ac, expected its reset value 00000040
    axil_powerup: PAD_TIMEOUT[0] reads 00000067, expected its reset value 00000040

Not reproduced
--------------

The read form of the reset fault, in which the core side is still busy
with the unhandshaked read when the slave leaves reset, so that the next
access misses its ready at the third edge, did not show in the bench. With
``axil_aresetn`` low for its minimum of 4 ``axil_aclk`` cycles, the bridge
finished the carrier read before the slave left reset, and the first-access
check passed on the slave before the change as well. The read cases stay in
the bench, and after the change the slave sends no such read to the core
side.

Results
-------

::

    signoff run signoff/dlfb_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function

    PASS  bench        13 of 13 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  mutants      2 of 2 items passed, 672 s
    figures: bench_lane_symbols_per_kcycle=1000 bench_cycles=45461

.. list-table::
   :header-rows: 1

   * - figure
     - bench-4
     - bench-5
   * - bench runs passing
     - 9 of 9
     - 9 of 9
   * - lane_symbols_per_kcycle
     - 1000
     - 1000
   * - lines, branches covered (top)
     - 99.84%, 99.34%
     - 99.84%, 99.35%
   * - mutants caught (top), all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two survivors are those of bench-4 (``u_bridge`` at line 291 and the
packer's ``dropped_long`` reset in carrier 1). The bench's timings were
taken while the partition's flow ran on the same machine.
