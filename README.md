# Focsani-DLFB

Focsani-DLFB is the downlink frame builder of an eight-carrier microwave hub
modem. It takes tagged packets from the packet engine on one 512-bit
AXI4-Stream and the scheduler's per-frame grants, packs each carrier's
packets into codewords with length headers, padding and scrambling, sends
them to the carrier's LDPC encoder, interleaves the coded bits in SRAM and
maps them Gray-coded, QPSK to 4096-QAM, at one symbol a cycle (1 GBd) per
carrier, with one mapper lane (`LANES` = 1). It is built for ASAP7 at 1.0 GHz
at the slow corner, as eight copies of one hardened carrier partition
(`dlfb_carrier`, eight SRAMs each) under a top of shared logic (`dlfb_top`).

![Carrier partition at one lane, routed, filled and after its timing ECO, signed off, run carrier-eco-11](runs/images/carrier-eco-11.png)

![Top, routed and filled, run top-route-2](runs/images/top-route-2.png)

The partition `dlfb_carrier` is signed off: `signoff` gives SIGNOFF PASS on
its layout after the timing ECO (run carrier-eco-11). The top is not
signed off, so the design is not. The RTL is frozen at commit d82a46c, with
one mapper lane per carrier and partitions of 126.576 x 160.380 um. The
first freeze (commit bd6e565, two lanes, a 553.392 x 368.820 um die and
partitions of 128.304 x 162.540 um) is the outline ceiling. At two lanes
both levels have been taken to GDS once and judged by `signoff`: the
partition (run carrier-route-4) failed on setup (-29 ps at SS), hold
(-3 ps at FF), router violations, LVS shorts and DRC markers at two SRAM
pin edges, `scan_en` slew and clock slew at TT, and the top (run
top-route-2, on the partition's views) on setup (-318 ps at SS), hold
(-419 ps, and -882 ps in shift), routing, LVS and DRC in the mid channel
and the strip, IR drop (6.8%), and rx_clk skew and slew. The figures below
are those sign-offs unless a row names a later run.

Since then the partition's SRAM columns stand in mirrored pairs around
shared channels, its grid has straps 2.7 um apart, its tree gives the port
registers their own leaves, and `scan_en` and `test_mode` are built as
trees before it. Placed at a density of 0.50, the one-lane partition
routes globally without overflow (run carrier-grt-5) and its detailed
route ends with 4 violations after 24 iterations (run carrier-route-5).
Its sign-off passes routing, LVS, DRC and clocks (41.5 ps of clock slew at
TT, port skew 24.6 ps) and fails on setup (-8.5 ps at SS on port paths),
hold (-7.6 ps at FF), data-net slew (68 pins at SS), and the grid and IR
checks, because the tree buffers had no supply connection. The final
stage now makes that connection. The timing ECO, which reads the
constraints again on the extracted tree, reaches +10.0 ps setup and
+4.0 ps hold before its reroute, but the reroute does not converge, in one
round or in rounds (runs carrier-eco-2 and carrier-eco-3), because its
new cells land where the placement fills 10 um bins to 70 to 85%: along
the north edge's port flops and port buffers, and in the read side's clock
gate hub. The flow now takes more of the ECO's work before routing: the
tree stage swaps 219 port registers to SLVT, and global route repairs hold
to 15 ps, since hold moved by up to 24 ps from its estimate to extraction,
and repairs slew with a 20% margin after its second route (run
carrier-grt-7: no overflow, setup -11.3 ps on `cfg_rdata`, hold +3.6 ps,
estimates). Its detailed route (run carrier-route-6) ends with 5
violations in the hub, one of them a short to VDD that fails LVS, and its
sign-off meets hold in every mode (+3.2 ps at FF), the grid and data-net
slew, and misses setup by 11.9 ps at SS on `pkt_data` port inputs, whose
registers are clocked 51.6 ps before the reference register and carry
global route's hold buffers. The timing ECO on that layout now swaps
thresholds only, on the extracted parasitics (386 cells to a faster
threshold, 2 sized up, no cell added), and takes out the supply via stack
wherever a router marker in the hub puts a signal wire against it (three
stacks). Its sign-off (run carrier-eco-6) passes routing, LVS, DRC, the
grid, IR (0.263%), clocks, electrical and every register path (+1.7 ps
setup at SS, +3.7 ps hold at FF), and misses one output, `cfg_rdata[26]`,
by 4.9 ps at SS, because the ECO's reroute moved that port net. The ECO
now resizes wherever swaps leave a path inside its 10 ps margin, and a
last step extracts the rewired layout in a session of its own and swaps
thresholds in the database, which changes no wire. Its sign-off (run
carrier-eco-10) passes LVS, DRC, IR, clocks, hold (+6.8 ps at FF) and
every output (+4.8 ps), and fails on one register input, 7.1 ps short at
SS (`enc_in_tvalid` to `in_entry_data[1][35]`, every cell on it SLVT),
and one V3 cut-spacing marker beside a supply via stack that the ECO took
out. The kit's repair clears the wires of every net whose cell it swaps,
so the ECO's reroute routes several hundred nets again and moved that
input path by 19 ps; an ECO that kept those wires (runs carrier-eco-8 and
carrier-eco-9) did not converge, because the router reads about 500
spacing markers around the clock roots' non-default rule on the loaded
layout. The ECO now swaps thresholds in the database, in a session of
its own before the kit's repair, and takes that rule off for its route,
which then routes 18 nets again: its sign-off (run carrier-eco-11) passes
all 28 checks, SIGNOFF PASS, with setup +4.2 ps at SS (`cfg_rdata[26]`),
hold +6.6 ps at FF, IR drop 0.263% and clock slew 40.0 ps at TT, though
the router's own report of that route ends with 53 markers that sign-off's
routing, LVS and DRC checks do not flag. Spreading the edge
flops and padding the placement did not empty those bins (run
carrier-grt-8). The top has been floorplanned, placed, clocked and
globally routed on views written from the routed partition of run
carrier-route-5 (runs top-grt-15 to top-grt-19): no overflow on any
layer, the strip's clk trees rebuilt as halving trees (clk slew 55.6 ps
at TT), rx_clk port registers within 8.7 ps of their mean, setup
-141.2 ps and hold -48.6 ps at SS, all estimates. Its grid joins every
partition strap through via arrays (2.0% estimated drop), its chains cross
clock branches through lock-up latches, and the partition's views agree
with flat timing. On views of the routed partition of run carrier-route-6
the top's global route balances each partition against the registers and
repairs slew, setup and hold on its own parasitics (run top-grt-20):
setup -8.3 ps and hold -3.9 ps at SS in the flow's reading. Read one
corner a session with the SDC after the wire estimate, as sign-off reads
it, that layout misses setup by 10.4 ps and hold by 41.9 ps at FF on the
crossings between `clk` and `axil_clk` (the -80.2 ps reported earlier
came from reading the SDC before the estimate). With the strip's clock
gates at SLVT, the setup repair kept off the clock trees and the
crossings' hold repaired with the fast views alone, the functional mode
meets hold at SS and FF one corner a session (run top-grt-21, on views
of a broken partition layout, not routed). A trial
detailed route of top-grt-20 at seven threads went from 19,550
violations to 72 in seven iterations and to 9 after twenty-two, the
later ones on one thread in two spots of the mid channel, and had not ended when the
session closed (run top-route-4). A detailed route of top-grt-21 stopped by choice after iteration 6
(1 h 32 min at seven threads) left 39 markers, 37 of them at two M5 strap
pairs on the mid channel's height (design review R37), and a trial
sign-off of that layout, finished with the partition of carrier-eco-10,
passes IR (1.29% and 1.45%), the grid, power and 17 other checks, and
fails setup by 133 ps at SS on the packet links, hold by 12.7 ps at FF,
clk port skew (59.4 ps on 2 registers), slew on the north row's group
nets (730 ps), routing, LVS (13 shorts) and DRC at those two pairs and at
the via arrays to the partitions' straps, whose M6 pads were too tall;
the arrays are now limited to eight rows (run top-route-5). Repairing the
route as the partition's ECO does left 425 markers (run top-repair-1). On the views of the signed-off
partition the top's global route has no overflow, meets functional hold
at SS and FF one corner a session, misses setup on one encoder link by
11.1 ps and reads clk slew of 54.5 ps at TT (run top-grt-22, estimates,
not routed).
The open items are in `signoff/pending`.

## Targets and results

Figures at placement are estimates with ideal clocks and no extracted
parasitics. Each names the run in `runs/` that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | partition in sign-off: setup WNS +4.2 ps at SS (`cfg_rdata[26]` output), met in every mode and corner, SIGNOFF PASS | carrier-eco-11 |
| | | top in sign-off on the partition's views: setup WNS -318.0 ps at SS, -141.7 ps at TT, -51.4 ps at FF (functional mode); flat through the routed partition -566.7 ps at SS (make flat-timing); trial sign-off of a later layout -133.0 ps at SS, -6.2 ps at TT | top-route-2, top-route-5 |
| hold | 8 ps uncertainty | partition in sign-off: +6.6 ps at FF, met in every mode | carrier-eco-11 |
| | | top in sign-off: -418.6 ps at SS and -304.5 ps at FF in the functional mode, -882.2 ps at SS in shift and capture; trial sign-off of a later layout -12.7 ps at FF in every mode, met at SS and TT | top-route-2, top-route-5 |
| sustained symbol rate | at least 990 symbols per lane per 1,000 cycles | 1000 at one lane, 1 GBd per carrier | bench-4 |
| bench runs on the RTL | all pass | 9 of 9 | bench-4 |
| coverage | 90% of lines and branches | 99.84% and 99.34% with the top's configuration, 99.51% and 98.34% with the partition's | bench-4, bench-2 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 with the top's configuration; 29 of 30, 18 of 20 with the partition's | bench-4, bench-2 |
| cells per partition | about 24,000 placed; corrected to 28,900 from the measured units | one lane: 28,788 synthesized, 35,221 placed with taps, tree and hold buffers; two lanes: 30,814 placed, 37,012 in the finished layout | carrier-route-5, carrier-route-4 |
| cells of the top's own logic | about 16,000 placed | 24,822 placed, 32,947 logic cells in the finished top | top-place-2, top-route-2 |
| partition utilization | 52% | one lane: 51.8% at floorplan, 52% at placement, 55.1% in the finished layout | carrier-place-3, carrier-route-5 |
| outline | at most 20,855 um2 per partition, top at most 204,103 um2 at 1.485 to 1.515 | partition 126.576 x 160.380 um (20,300 um2) at the second freeze; top 552.528 x 368.280 um (203,485 um2, 1.500) on the one-lane views | carrier-place-3, top-grt-6 |
| channels | at most 12 um | 9.9 um between columns, 10.3 um mid channel, 5.2 and 4.9 um margins | make channels on the placed top of the frozen RTL |
| SLVT share at each level | at most 25% | partition 20.1% after the timing ECO at one lane (make slvt-share-carrier SLVT_CARRIER_STAGE=eco), top 7.1% in the finished layout (make slvt-share) | carrier-eco-11, top-route-2 |
| frame strobe to every mapper | within four core cycles | four register stages on every carrier (make strobe-latency) | synthesized netlists |
| global route overflow | none before detailed routing | partition 0 at two lanes; one lane with the paired array 0, then 12 after repair, and 0 after repair since carrier-grt-3 (0 in carrier-route-5); top 1,714, 518 on the floorplan from the track budget, 218 on the one-lane views, 108 with the stage spines, 0 on the views of the routed partition | carrier-route-4, carrier-grt-2, carrier-grt-4, top-route-2, top-grt-4, top-grt-7, top-grt-14, top-grt-19 |
| detailed route | no violation | partition at one lane: after the timing ECO sign-off's routing, LVS and DRC checks pass (carrier-eco-11; one V3 cut-spacing marker in carrier-eco-10), while the router's own report of the ECO's route lists 53 markers; the partition's route left 5 router violations in the read side's clock gate hub, one an LVS short to VDD; two lanes: 60 router violations, 5 LVS shorts and 2 DRC markers | carrier-eco-10, carrier-eco-6, carrier-route-6, carrier-route-4 |
| | | top 4,334 router violations, 283 LVS shorts and 1,323 DRC markers in sign-off, after three iterations; 9 router violations after twenty-two iterations on the views of carrier-route-6, not ended; 39 after seven iterations, 39 sign-off routing markers, 13 LVS shorts, 1,891 M6.W.2 and 18 spacing and bend DRC markers on 415 of 2,072 windows | top-route-2, top-route-4, top-route-5 |
| setup uncertainty, hold | 3% of each period, 8 ps | in the SDC of both levels | early sign-off |
| port budgets | as the specification lists | in the SDC, `signoff --early` passes on the placed partition | make early-carrier |
| static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | in sign-off: partition 0.263% (VDD), 0.183% (VSS) at one lane after the ECO (carrier-eco-11) (0.500% and 0.442% at two lanes); top 6.757% (VDD), 6.562% (VSS); trial sign-off of the via-array grid 1.29% (VDD), 1.45% (VSS) (top-route-5). Estimates of the new grids, not signed off: partition 0.22% to 0.37%, top 2.01% (VDD), 2.34% (VSS) | carrier-eco-11, carrier-route-4, top-route-2, top-route-5, carrier-grt-1, top-grt-4 |
| capacitance against OpenRCX | within 5% overall, R and C within 10% per layer | partition, on the run that the table is fitted on: per layer 0.0%, placement 0.0%, global route +13.6% (make rc-correlation) | carrier-route-4, rc-correlation-1 |
| | | top with the same table: placement -11.8%, global route -4.0%, M5 capacitance -28.3% (make rc-correlation-top) | top-route-2, rc-correlation-1 |
| post-CTS and post-global-route slack | within 25 ps of sign-off's | partition at one lane 2.0 ps optimistic after the tree, 3.3 ps after global route; top +292.9 ps after the tree, +3.1 ps after global route (make slack-correlation); on the one-lane views the top's two stages are 17.4 ps apart | carrier-route-5, top-route-2, top-grt-14 |
| scan shift through every chain | both levels | partition's eight chains at placement and routed; the top's ten chains through the eight partitions' routed netlist in the finished top (make scan-sim-top) | carrier-route-4, top-route-2 |
| power | none in the specification | partition 56.0 mW at one lane (57.8 mW at two), top 473.0 mW with its eight partitions, on the bench's workload at TT | carrier-eco-11, carrier-route-4, top-route-2 |

## Using the repository

You need the machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and `signoff`, the sign-off command that judges every
level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff` on
the RTL, synthesizes and places the carrier partition, runs `signoff --early`
on the placed partition and on the top's synthesized netlist, and runs the
project's own checks: the placed partition against its floorplan and scan
targets (`scripts/check_floorplan.tcl`), a scan shift through every chain of
the placed partition (`scripts/scan_shift_sim`), a four-state Icarus
simulation in which no control output may be unknown after the resets
(`scripts/four_state_sim`), the SLVT share of the placed partition
(`scripts/check_slvt_share.tcl`) and the frame strobe's register stages to
every mapper (`scripts/check_strobe_latency.tcl`). Each project check is
also run on a planted fault, which it must reject.

Other targets:

| target | what it does |
|---|---|
| `make platform` | builds the technology set-up in `build/platform` from the installed kit |
| `make carrier-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final` | one stage of the partition, `-final` with fill, reports and GDS |
| `make carrier-eco` | timing ECO on the finished partition from its own extraction, in the flow variant `eco`: threshold swaps first, resizing only where they fall short, and a reroute of the changed nets; its layout is the one that sign-off, the abstract, the top and the hand-off take |
| `make carrier-report` | cells per module, threshold mix, placed timing and a picture |
| `make carrier-abstract` | the partition's LEF and its slow, typical and fast Liberty, from the ECO's layout |
| `make top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final`, `top-report` | the same for the top |
| `make function` | `signoff` lock, design, bench, coverage and mutant checks |
| `make signoff` | every level to GDS, `signoff` on each, and the project checks below (use `make -k`) |
| `make scan-sim`, `scan-sim-top`, `four-state` | the scan shift simulations of the partition and of the top with its partitions, and the four-state simulation; the top's chain trace also rejects a change of clock branch without a lock-up latch (`scan-lockup-fault`) |
| `make top-bump-sources` | writes the top's bump feed points from its floorplan into `signoff/dlfb_top.toml` |
| `make top-clock-typical`, `top-mode-timing` | the globally routed top's clock slew and rx_clk spread at TT, and the setup and hold of each mode at each corner, one corner a session |
| `make slvt-share`, `channels`, `strobe-latency` | SLVT share at each level, channel widths at the top, strobe stages |
| `make flat-timing`, `rc-correlation`, `rc-correlation-top`, `slack-correlation` | flat timing across both levels, RC fit against OpenRCX at each level, stage slack against sign-off |
| `make handoff` | both levels' hand-off views, the technology set-up's products and a manifest in `build/handoff/`, each view read back and checked (`HANDOFF_FROM=FOLDER` takes an existing build) |

Each project check has a `-fault` target that plants a fault and must see
the check fail.

A stage runs again only when the content of one of its inputs changes.
`build/` is best made a link to a cache folder of your own.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL: package, wrappers, carrier partition, top |
| `tb/` | the self-checking testbench, its reference model and the SRAM model |
| `flow/` | technology set-up, constraints, flow settings and stage scripts of both levels |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
