bench-1: the testbench on the RTL
=================================

``signoff run signoff/dlfb_top.toml --only design,bench`` with the nine runs of
the testbench. All pass, in 6.7 s of simulation together::

    run/test=workload       BENCH PASS
    ...
    bench_lane_symbols_per_kcycle 1000
    bench_cycles 25014

One design fault and one simulator fault were found on the way.

The ``resets`` and ``reset_lengths`` runs failed first: in the cycle that the
core domain entered reset, every carrier dropped ``sym<k>_valid`` but still
showed the last symbol on ``sym<k>_i`` and ``sym<k>_q``
(t = 5318 ns, carrier 0, lane 0: expected (0, 0), got (1824, 608)). The
valid flops took the reset and the data flops did not. The output flops now
load zero when the lane is invalid or the reset is asserted.

Verilator 5.046, which ``signoff`` uses, aborted at random while building the
bench (9 of 17 attempts, ``std::bad_alloc`` from a recursive visitor). With
``--debug-check`` it fails every time with a broken link at the
``random_word()`` call that was an argument of a class constructor inside a
loop that the unroller expands. When a dead branch of the unrolled loop is
dropped, the variable holding the inlined call's result is freed while a
reference to it stays. The bench now draws the value into a local variable
before the constructor call, which keeps every random value in the same
order, and 18 of 18 builds passed.

Not covered yet: counter saturation at 65,535, and a grant arriving in the
exact cycle that a ``FRAME_LEN`` write lands, which cannot be aligned from
the ports.
