mutants-1: mutant runs on the RTL
=================================

``signoff run signoff/dlfb_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic.

The first draw left six survivors and scored 26 of 30 and 18 of 20, which
met the bars (85% and 70%). Each survivor then got a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test added
     - result
   * - 6
     - bit 23 of the grant's carry-save product stuck at 1
     - ``registers``: regions whose symbol count sits near the 24-bit frame
       length, accepted at exactly ``FRAME_LEN`` and rejected one codeword
       over, on every carrier, with ``BOUNDARY`` read back
     - caught: ``BOUNDARY[0]`` read 0 where 0xff98d0 was expected
   * - 9
     - pass-through reset synchronizer's second stage stuck at 1
     - ``passthru``: ``rx_rst_n`` held 24 cycles under full traffic
     - caught: ``rx_out_valid`` high in reset
   * - 13
     - a counter of carrier 7 stuck as saturated
     - ``errors``: every event counted on every carrier, with every counter
       of every carrier checked
     - caught: ``DISCARDED[7]`` read 0 where 1 was expected
   * - 11
     - the bridge loads ``cfg_wstrb`` in every cycle but the carrier access
     - ``registers``: strobed and unstrobed writes to ``PAD_TIMEOUT`` on
       every carrier
     - survives
   * - 97
     - carrier 1's ``dropped_long`` event flop loses its reset
     - none possible
     - survives
   * - 109
     - carrier 0's look-ahead window count loads in every cycle
     - none possible
     - survives

The three that survive change nothing at the ports under legal operation.
Mutant 11 loads the same strobes that the slave holds for the whole access,
because the slave changes them only when it accepts a new write, which it
does only once the bridge is idle again. Mutant 97 can capture one stale
event pulse at the first reset edge, but the counter is cleared on that edge
and the next, and a core reset lasts at least 8 cycles. Mutant 109 reloads a
value whose source, the second buffer entry, is valid and cannot change until
the value is used. They stay listed here as survivors.

After the new tests the same draw scored 29 of 30 over all modules and 18 of
20 in control logic, in 476 s with six cores. The bench's nine runs take
8.0 s of simulation together.
