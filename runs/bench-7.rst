bench-7: a packet one byte too long after a packet that starts past a pad byte
================================================================================

The packer keeps the bytes left in the region in ``region_room`` and takes
off each packet's length plus 2, or its length plus 3 when exactly 1 byte
was left in the codeword at its start, so that the pad byte is counted (the
interface specification, Packing). The plus-3 amount is registered in
``ahead_need_straddle`` (``rtl/carrier/dlfb_packer.sv``, line 389). With
that assignment removed, the amount stays 0 and a packet that starts past a
pad byte is not taken off the region's room at all. Every bench run still
passed: the workload's random lengths leave exactly 1 byte only by chance,
and no packet after such a one came near the end of its region, while the
``errors`` run's one planned case of it was followed only by an exact fill,
which fits with the room too large as well.

Test added
----------

In the ``errors`` run, carrier 5's third region of ``errors_long_packets``
(two short codewords at rate index 0, 506 bytes each) now gets a packet of
403 bytes between the two it had:

- 503 leaves 1 byte in codeword 0;
- 100 starts in codeword 1 after a pad byte and uses 103 bytes of the
  region;
- 403 is one byte too long for the 404 bytes left, so it is dropped and
  counted in ``DROPPED_LONG[5]``; it fits only if the room leaves out the
  103;
- 402 fills the region exactly; it fits only if the room takes no more than
  the 103.

The bench's own count of the case (carrier 5 drops in the model) went from
3 to 4. Its first build, with the count still at 3, failed the ``errors``
run on that line and on nothing else, which showed that the model drops the
new packet.

The fault at the ports of ``dlfb_top``
--------------------------------------

The fault of ``rtl/carrier/dlfb_packer.sv`` line 389 (the assignment
``ahead_need_straddle <= 17'(eval_length) + 17'd3;`` replaced by ``;``)
was planted in a copy of the RTL outside the repository, and the bench was
built from that copy with the command line that ``signoff`` writes beside
its bench log. Each run was then started as ``signoff`` starts it
(``+verilator+seed+1 +test=NAME +period_ns=1``).

- With the bench before this change, all nine runs passed on the fault
  (``BENCH PASS``, no ``BENCH ERROR``).
- With the bench after it, the ``errors`` run fails with 16 errors. The
  first two are at the ports: the encoder port of carrier 5 and the
  AXI4-Lite read of its counter::

      BENCH ERROR t=1637000 cycle 1637: carrier 5 codeword 4: region tag 2 codeword 1 byte 103 of 506: expected 92, got 93
      BENCH ERROR t=4247000 cycle 4246: DROPPED_LONG[5] (1b4) reads 00000003, expected 00000004

  The packet of 403 bytes was packed in place of the one of 402 (byte 103
  is the low byte of the header), and the region then ended inside it. The
  ``workload`` run still passes on the fault; only ``errors`` has the case.

The fault was not added to any check of the project: the mutant draw is the
sign-off command's, and the planted copy was a one-time trial.

Results
-------

On the RTL as it stands::

    make function THREADS=12
    (signoff run signoff/dlfb_top.toml -j 12 --only lock,design,bench,mutants,coverage --out build/signoff/function)

    PASS  coverage     3 of 3 items passed, 181 s
    PASS  bench        13 of 13 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 409 s
    figures: bench_lane_symbols_per_kcycle=1000 bench_cycles=45461

.. list-table::
   :header-rows: 1

   * - figure
     - bench-6
     - bench-7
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

The two survivors are those of bench-6: survivor 10 (``u_bridge`` at line
291, the load of ``cfg_wstrb``) and survivor 98 (the reset of carrier 1's
``dropped_long`` event flop). The draw does not hold the fault above, so
these figures do not show the new case; the trial above does. The
partition's configuration (``signoff/dlfb_carrier.toml``) runs only the
``workload`` run, which this change does not touch, so its figures are
still those of bench-2 and were not measured again. No layout was built or
signed off in this run.
