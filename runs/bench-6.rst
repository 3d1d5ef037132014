bench-6: AXI4-Lite read priority with back-to-back writes and after a core reset
================================================================================

The read priority of the AXI4-Lite slave ``u_axil`` missed a read that was
sampled before the next write's valids in two cases, and both were mended
in ``rtl/top/dlfb_axil.sv`` (commit be97428). The flag ``read_first`` is
now also set at the edge of a write's handshake while ``ARVALID`` is high,
since the write valids sampled there belong to the write being taken, and
it is cleared only at the read's handshake (``READ_ACCEPT`` without the
core-domain hold flag), so a read whose offer a core reset dropped keeps it.

Tests added
-----------

Both are in the bench's ``registers`` run and drive the AXI4-Lite port
from the core clock, sampling the slave after every falling edge of
``clk`` and counting a handshake at an ``axil_aclk`` rising edge where the
valid and the ready were high at the sample before it.

- W1 (``FRAME_LEN[0]`` = 1) and a read R of the same register offered at
  one edge, then W2 (= 2) and W3 (= 3) each offered right after the
  previous write's handshake, so that the write valids are high at every
  edge. R must be taken after W1 and before W2, and return 1.
- ``rst_n`` held low for 8 cycles (``FRAME_LEN[2]``) or 9
  (``PAD_TIMEOUT[3]``), with a read of the register offered 0 to 7 cycles
  after the pin falls; after the first ``axil_aclk`` edge after the reset
  the master presents a write of 0x33 to the same register. For each read
  that was offered before the reset and not taken before it, the read must
  be taken before the write and return the reset value. Where the read's
  ready was high while ``axil_aclk`` stood stopped (offsets 3 and 4 in
  both forms), its handshake must be at the edge that ends cycle 9 after
  the pin rises. The run fails if no offset of the sweep catches the read
  so.

On the slave before the change (commit 2b1e00a), built with the new bench,
the ``registers`` run failed::

    BENCH ERROR t=5176000 cycle 5176: back-to-back writes: the read was taken after 3 writes and returned 00000003, expected after 1 and 00000001
    BENCH ERROR t=12055000 cycle 12055: read of FRAME_LEN[2] caught by rst_n at offset 3: handshake at the edge that ends cycle 21 after the pin rose, expected 9
    BENCH ERROR t=12055000 cycle 12055: read of FRAME_LEN[2] offered in rst_n at offset 3 was taken after the write
    BENCH ERROR t=12055000 cycle 12055: read of FRAME_LEN[2] caught by rst_n at offset 3 returned 00000033, expected the reset value 00000000
    BENCH ERROR t=12897000 cycle 12897: read of PAD_TIMEOUT[3] caught by rst_n at offset 3: handshake at the edge that ends cycle 25 after the pin rose, expected 9

(and the same three lines again at offset 4 of each form). With the change
it passes, as do the bench's other eight runs, ``make axil-powerup`` and
``make axil-powerup-fault`` (the planted fault still fails the check).

A first form of the sweep offered the read 0 to 7 cycles before the reset
pin fell. It caught no read with its ready high, because ``axil_aclk``
stops only some cycles after the pin falls, so every read had its
handshake before the stop; the bench's own check (``no reset of the sweep
caught the read``) failed on it, and the sweep was moved to start at the
pin's fall.

Results
-------

::

    signoff run signoff/dlfb_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/function

    PASS  bench        13 of 13 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 678 s
    figures: bench_lane_symbols_per_kcycle=1000 bench_cycles=45461

.. list-table::
   :header-rows: 1

   * - figure
     - bench-5
     - bench-6
   * - bench runs passing
     - 9 of 9
     - 9 of 9
   * - lane_symbols_per_kcycle
     - 1000
     - 1000
   * - lines, branches covered (top)
     - 99.84%, 99.35%
     - 99.84%, 99.35%
   * - mutants caught (top), all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two survivors are those of bench-4 (``u_bridge`` at line 291 and the
packer's ``dropped_long`` reset in carrier 1). The timings were taken while
the top's flow and the partition's sign-off ran on the same machine.
