bench-4: reset windows of the credits and the encoder ports
==========================================================

The interface specification was read alone, as a verification engineer
would read it, and the outcomes it left open were settled from the RTL: the
start of each idle run and the pad's cycle at the pins, the cycle or window
in which each counter changes, the credit reload and the encoders' window
around ``rst_n``, the handshake after a core reset, and an
``axil_aresetn`` pulse that meets only part of the stopped ``axil_aclk``
(design review R36). No RTL was changed. The bench now checks the windows
that it did not check before.

Checks added
------------

- Every run: no ``pkt_credit`` or ``grant_credit`` pulse from cycle 6 after
  ``rst_n`` falls until the readies rise again, and ``enc_in<k>_tready``
  and ``enc_out<k>_tvalid`` low from cycle 6 after the fall.
- Every run: ``enc_in<k>_tready`` low in cycle 5 and high in cycle 6 after
  ``rst_n`` rises.
- ``reset_lengths``: the first read after all three resets together is
  taken at the fourth ``axil_aclk`` edge after ``axil_aresetn`` rises.

The first two checks were seen to fail once each on a scratch copy of the
RTL, not committed, with a fault planted for it (the credit register reset
to ones, and ``enc_in_tready`` reset to 1). The third reuses the first-access
check of bench-3, which failed on its planted fault there.

Results
-------

::

    signoff run signoff/dlfb_top.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/bench4

    PASS  coverage     3 of 3 items passed, 277 s
    PASS  bench        13 of 13 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 1109 s
    figures: bench_lane_symbols_per_kcycle=1000 bench_cycles=45461

.. list-table::
   :header-rows: 1

   * - figure
     - bench-3
     - bench-4
   * - bench runs passing
     - 9 of 9
     - 9 of 9
   * - lane_symbols_per_kcycle
     - 1000
     - 1000
   * - lines, branches covered (top)
     - 99.84%, 99.34%
     - 99.84%, 99.34%
   * - mutants caught (top), all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two survivors are those of bench-3 (``u_bridge`` at line 291 and the
packer's output reset at line 493).

Not checked
-----------

The bench still allows 24 cycles of slack on the pad decision and reads the
counters only while the carriers are quiet, so the pad cycle and the
counter windows that the specification now gives are not checked to the
cycle (R36, open). The ``axil_aresetn`` pulses that meet only part of the
stop were run in a scratch simulation of 28 offsets, not in the bench.
