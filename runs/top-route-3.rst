top-route-3: trial detailed route of run top-grt-20
===================================================

The flow's top route stage (detailed route to iteration 3, then the fill
cells) started on the global route of run top-grt-20, at four threads
(``NUM_CORES=4``), to see how the router takes the layout of the views of
the routed partition before its timing is closed one corner a session.
It was stopped 2 hours 33 minutes after it started, 90% through
iteration 1, to keep to the session's time, so no routed database was
written and sign-off was not run. The router used 3.9 threads on average
and at most 17.5 GB.

Pin access took 4.5 minutes and track assignment 23 s. The iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (minutes)
     - memory (GB)
   * - 0
     - 19,550
     - 67.7
     - 15.6, peak 16.7
   * - 1, stopped at 90%
     - 6,483 at 90%
     - 73.5 to 90%, 77 when stopped
     - 16.7

Iteration 0 leaves these violations, 4,741 of them shorts::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    273      0    540      0    128      0     78      0
    EOL                  0    486      0    178      0    312      0     33      0     38      0     11
    Metal Spacing        9    347      0    437      0    793      0     75      0    768      0     33
    Recheck             10   1883      0   1472      0    793      0    309      0    336      0    156
    Short                0   1637     53    431     33   1358     44    484      6    643     22     30
    eolKeepOut           0   2376      0    646      0   1729      0    330      0    153      0     77

The first iteration of run top-route-1 left 43,903 violations at four
threads and that of run top-route-2 25,021 at eight, both on global routes
with overflow (450 and 1,714). Here global route left none, and the first
iteration took 68 minutes against 76 in run top-route-1.

Not checked
-----------

The router writes its marker report only when it ends, so where the
violations of iteration 0 lie was not read. No routed layout, extraction,
DRC, LVS or sign-off exists for this run.
