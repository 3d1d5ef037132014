carrier-eco-7: resizing within the margin and a trim after the reroute; the layout was broken by the trim
=======================================================================================================

``make carrier-eco ROUTE_THREADS=8`` at commit 41a7859 on carrier-route-6,
then ``signoff run signoff/dlfb_carrier.toml -j 6 --record``. The ECO
resized wherever the threshold swaps left a path inside its 10 ps margin,
rerouted, and then ran a new last step: OpenRCX on the rewired layout and
threshold swaps on paths within 2 ps of a miss. The stage took 4,460 s.

Repair and reroute
------------------

::

    worst slack max -11.54           (before the ECO)
    eco: 212 port registers swapped to the fastest threshold
    [INFO RSZ-0051] Resized 176 instances: 2 up, 0 up match, 0 down, 174 VT
    worst slack max 4.58
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    worst slack max 9.91, worst slack min 6.62
    eco: 5 cells new or changed, 9 nets to route again

The router's violations by iteration were 4060 1275 1032 319 144 95 59 59
44 44 6; two of the 6 last markers met supply stacks, which were taken
out, and 114 port nets were routed again. The trim then read -9.54 ps
(``in_entry_data[1][35]``, from ``enc_in_tvalid``) and swapped nothing,
since every cell on those paths was SLVT already.

Sign-off
--------

::

    FAIL  routing      fail opens: 2 of 37520 signal nets open: net3422 (_3240_/A2 ... does not reach _3268_/A1), _1655_ (place3430/A ... does not reach _3195_/Y)
                       fail rules/Min_Area/M2: 15453 ..., Corner_Spacing/M3: 3311 ...
    FAIL  drc          fail rule/V1.M2.EN.2: 8962 ..., M3.S.6: 1026 ..., gds/wires: 5 wires ... missing from the GDS
    FAIL  slack        nothing fails under the pending row dlfb_carrier:slack: remove the row
    figures: power_mw=56.03 setup_slack_ns=0.007325 hold_slack_ns=0.006785
    SIGNOFF FAIL dlfb_carrier (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, slack

Cause
-----

The trim wrote the database after ``extract_parasitics`` in the same
session. The extraction puts every net's wire into its own order, and the
written layout had 140 path entries where the routed net ``_0000_`` had
340; on a copy of carrier-route-6 the same script left 212 nets with no
wire at all. The two open nets sit on the path that the trim read at
-9.54 ps, so neither that reading nor sign-off's +7.3 ps describes the
rerouted layout, which was not kept.

A second trial on the copy, with the extraction in a session of its own,
still lost the wires of 211 nets: exactly the nets of the 107 cells that
the kit's repair had swapped. The repair runs its swaps through the
global router's incremental mode, which clears the wire of every net that
it marks, and a single ``replace_cell`` outside the repair kept every wire.
The same repair made the ECO's own threshold swaps, so each ECO reroute
since carrier-eco-3 routed several hundred nets from nothing, not the 7 to
9 nets that it had cleared. That is why the router met about 4,000
violations in its first iteration and moved over 100 port nets in every
ECO reroute.

Fix
---

* ``flow/carrier/vt_swap.tcl`` swaps every cell on the paths within the
  margin to SLVT by ``swapMaster`` on the database, round by round, and
  ``flow/carrier/eco.tcl`` and ``flow/carrier/eco_trim.tcl`` use it in
  place of the kit's repair. On the copy of carrier-route-6 the trim
  swapped 370 cells (-11.54 to -0.90 ps, hold unchanged at +3.19 ps) and
  every net kept its wire, entry for entry.
* The trim extracts in a run of its own (``ECO_TRIM_STEP=extract``) and
  swaps in a second run that reads that SPEF, and it stops if any net
  loses its wire.
* The ECO resizes only where the swaps leave a miss, since the kit's
  repair clears the wires of the nets that it tries.

The result was not recorded in runs/signoff.csv: the figures of this run
were taken back out.
