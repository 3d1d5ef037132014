carrier-grt-6: a 25 ps hold margin at global route (stopped)
===========================================================

The partition's tree stage and global route again on the placement of run
carrier-grt-5, at four threads, with two changes: the tree stage swaps the
registers at the ends of port paths within its 25 ps setup margin to the
fastest threshold, and global route repairs hold to 25 ps instead of 10 ps.
The run was stopped during global route's second route, so it left no
database and no picture. It decided the hold margin of global route.

Cause
-----

Sign-off of run carrier-route-5 failed hold by 7.6 ps at FF on 80
endpoints, all of which global route had repaired to at least 10 ps. The
flow's hold figures were compared endpoint by endpoint for every endpoint
within 40 ps of a miss: global route's estimate of carrier-route-5's stage
database against the extracted routed layout, both read with the
partition's constraints in the flow's mode. At FF the median endpoint moved
by -0.7 ps, 1% of them by -14.9 ps or more, and the worst by -24.0 ps. Of
the 979 endpoints that lost more than 10 ps, 893 are ``u_ingress`` entry
registers and 71 SRAM input registers in ``u_ilv_mem``, all captured on
gated branches and launched from leaves behind the balancing chains. On the
worst path (``u_ilv_wr/wr_data[42]`` into ``u_ilv_mem/g_input[4].wdata_reg[42]``)
the launch clock arrives 22.3 ps and the capture clock 9.4 ps earlier on the
extracted tree than global route estimated, and the data path is 8.0 ps
faster. The placement estimate is further off on the same path: its capture
clock is 22.9 ps earlier than extraction, 12 ps of it on one long trunk wire
(``clkslew_95`` to ``clkslew_96``).

Fix tried
---------

A hold margin of 25 ps at global route, which covers the worst shift. The
port-register swap reached setup at the tree stage::

    post_cts: 219 port registers swapped to the fastest threshold
    final |  3 |  203 |  34 |  5 |  24 |  +0.1% |  8.998 | -1279.1 |  0.0 |  32 | enc_out_tdata\[34\]$_DFFE_PP_/D

and global route's first hold repair then had 9,716 endpoints within the
margin and put in 5,130 hold buffers (cells 35,221 to 42,740), after which
the second route needed extra iterations for overflow::

    [INFO RSZ-0046] Found 9716 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5130 hold buffers.
    [INFO GRT-0101] Running extra iterations to remove overflow.

The run was stopped there. Within 15 ps there are 1,554 endpoints, within
20 ps 6,633, so the margin is 15 ps (run carrier-grt-7), which covers 99%
of the endpoints' shift, and the timing ECO repairs the rest on the
extracted layout.

Not checked
-----------

The cause of the trunk's and the balancing chains' estimate error was not
traced further than the stage delays above. The comparison scripts were
scratch scripts and are not in the repository.
