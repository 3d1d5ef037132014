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

![Top, routed, filled and after its timing ECO, run top-eco-4](runs/images/top-eco-4.png)

## Status

The partition `dlfb_carrier` is signed off: `signoff` gives SIGNOFF PASS
on its layout after the timing ECO (run carrier-eco-11, setup +4.2 ps at
SS, hold +6.6 ps at FF, IR drop 0.263%), and a rebuild from an empty build
folder repeated that layout and its figures exactly (runs rebuild-1 and
rebuild-2).

The top `dlfb_top` is not signed off, so the design is not. The top's
layout that is handed off is that of run top-eco-4: the flow of commit
234f798 made it, and commit 68d0c8b records it with its sign-off and
hand-off. It meets setup at every corner (+11.0 ps at SS, +126.6 ps at TT,
+178.4 ps at FF) and hold in every mode and corner, and the clock items
pass, port skew (48.7 ps at SS against 50 ps) and clock slew (23.8 ps at
TT) among them. Two items fail, each on the pending list: 2 pins over the
320 ps slew limit at SS (351.8 and 345.8 ps) and one M2 spacing marker
between a net and a partition's obstruction at the west edge. Its full
sign-off before the ECO's last step (two threshold swaps) gave SIGNOFF FAIL
with 25 checks passing, DRC and LVS among them; after that step every check
but DRC, mutants, coverage, bench and RTL was run. DRC has therefore not
been run on the layout that is handed off, whose last step gave two cells
another threshold flavor and so other implant layers.

The top's ECO in the flow (`make top-eco`, whose behavior last changed at
commit 341170b) has a repair for each of the two items, and neither has run
on a routed top (run rebuild-2 tried each on a layout of its own; design
review R54 and R55): a net whose driver the slew repair does not size, such
as a partition's scan_out pin, is driven through a buffer beside that pin
and further buffers at most 80 um apart on a path around the partitions;
and up to four more rewiring sessions route the nets of the router markers
left. A top made with them needs the partition's layout from the same build
folder. From an empty one, the partition took 4.7 hours to its abstract in
run rebuild-2, and the top 3.0 hours to its finished layout and 2.7 more
through its ECO (runs top-route-7 and top-eco-4). On the machine of run
rebuild-3 each of the partition's stages up to global route took 1.4 to
1.7 times as long, and its detailed route about 20 minutes an iteration
once few violations were left; that run stopped the route after 10 of its
25 iterations, 3.3 hours in, since it could not finish within the session.

The RTL was frozen at commit d82a46c, with one mapper lane per carrier and
partitions of 126.576 x 160.380 um. The top's AXI4-Lite slave changed after
that freeze, at commits cd677c6 and be97428 (design review R46 to R48);
runs top-route-7 and top-eco-4 carry it, and the top's earlier layouts
predate it. The partition's
RTL has not changed. The first freeze (commit bd6e565, two
lanes, a 553.392 x 368.820 um die) is the outline ceiling. `make signoff`
has not yet been run from a clean checkout as one command, so no release
has been made. The history of both levels is in the run table (Runs), the
faults found and how each is covered in the Design review, and every open
item, with its figure and cause, in the pending list `signoff/pending` and
in the table below.

![Carrier partition at one lane, routed, filled and after its timing ECO, signed off, run carrier-eco-11](runs/images/carrier-eco-11.png)

## Targets and results

Figures at placement are estimates with ideal clocks and no extracted
parasitics. Each names the run in `runs/` that made it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | partition in sign-off (estimates: typical-only SRAM Liberty): setup WNS +4.2 ps at SS (`cfg_rdata[26]` output), met in every mode and corner, SIGNOFF PASS | carrier-eco-11 |
| | | top in sign-off on the partition's views, after its ECO (every figure an estimate on the partition's abstract, at SS and FF also on the typical-only SRAM Liberty): setup WNS +11.0 ps at SS, +126.6 ps at TT, +178.4 ps at FF, met in every mode (top-eco-4); -164.7 ps at SS in the flow's final report before the ECO (top-route-7) | top-eco-4, top-route-7 |
| hold | 8 ps uncertainty | partition in sign-off (estimate: typical-only SRAM Liberty): +6.6 ps at FF, met in every mode | carrier-eco-11 |
| | | top in sign-off after its ECO (estimates: the partition's abstract and the typical-only SRAM Liberty): met in every mode and corner after the last step's two threshold swaps; -0.08 ps at FF on 2 endpoints before them | top-eco-4 |
| sustained symbol rate | at least 990 symbols per lane per 1,000 cycles | 1000 at one lane, 1 GBd per carrier | bench-7 |
| bench runs on the RTL | all pass | 9 of 9 | bench-7 |
| coverage | 90% of lines and branches | 99.84% and 99.35% with the top's configuration, 99.51% and 98.34% with the partition's | bench-7, bench-2 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 with the top's configuration; 29 of 30, 18 of 20 with the partition's | bench-7, bench-2 |
| cells per partition | about 24,000 placed; corrected to 28,900 from the measured units | one lane: 28,788 synthesized, 35,221 placed with taps, tree and hold buffers; two lanes: 30,814 placed, 37,012 in the finished layout | carrier-route-5, carrier-route-4 |
| cells of the top's own logic | about 16,000 placed | 24,822 placed; 39,708 logic cells at global route, 8,595 of them hold buffers | top-place-2, top-route-6 |
| partition utilization | 52% | one lane: 51.8% at floorplan, 52% at placement, 55.1% in the finished layout | carrier-place-3, carrier-route-5 |
| outline | at most 20,855 um2 per partition, top at most 204,103 um2 at 1.485 to 1.515 | partition 126.576 x 160.380 um (20,300 um2) at the second freeze; top 552.528 x 368.280 um (203,485 um2, 1.500) on the one-lane views | carrier-place-3, top-grt-6 |
| channels | at most 12 um | 11.664 um between columns, 11.880 um mid channel, 5.616 um west and east margins, 4.860 um south margin (make channels) | top-route-6 |
| SLVT share at each level | at most 25% | partition 20.1% after the timing ECO (make slvt-share-carrier SLVT_CARRIER_STAGE=eco), top 11.3% after its ECO, before the last step took one cell out of SLVT (make slvt-share-top SLVT_TOP_STAGE=eco) | carrier-eco-11, top-eco-4 |
| frame strobe to every mapper | within four core cycles | four register stages on every carrier (make strobe-latency) | synthesized netlists |
| global route overflow | none before detailed routing | partition 0 at two lanes; one lane with the paired array 0, then 12 after repair, and 0 after repair since carrier-grt-3 (0 in carrier-route-5); top 1,714, 518 on the floorplan from the track budget, 218 on the one-lane views, 108 with the stage spines, 0 on the views of the routed partition; top 0 on the views of the signed-off partition (top-route-6) | carrier-route-4, carrier-grt-2, carrier-grt-4, top-route-2, top-grt-4, top-grt-7, top-grt-14, top-grt-19, top-route-6 |
| detailed route | no violation | partition at one lane: after the timing ECO sign-off's routing, LVS and DRC checks pass (carrier-eco-11; one V3 cut-spacing marker in carrier-eco-10), while the router's own report of the ECO's route lists 53 markers; the partition's route left 5 router violations in the read side's clock gate hub, one an LVS short to VDD; two lanes: 60 router violations, 5 LVS shorts and 2 DRC markers | carrier-eco-10, carrier-eco-6, carrier-route-6, carrier-route-4 |
| | | top: the ECO's rewiring left 1 router marker, which sign-off's routing check fails (M2 spacing to the obstruction of `u_carrier1` at 5.6, 160.7 um, pending); sign-off's LVS and DRC checks pass (DRC on 415 of 2,072 windows, before the last step's two threshold swaps); 115 router violations at the west edge before the ECO (top-route-7) | top-eco-4, top-route-7 |
| setup uncertainty, hold | 3% of each period, 8 ps | in the SDC of both levels | early sign-off |
| port budgets | as the specification lists | in the SDC, `signoff --early` passes on the placed partition | make early-carrier |
| static IR drop | at most 3% per rail (2.5% top, 0.5% partition) | in sign-off: partition 0.263% (VDD), 0.183% (VSS) after the ECO; top 1.61% (VDD), 1.78% (VSS) in run top-eco-4 through via arrays of eight rows to the partitions' straps (6.757% and 6.562% in the two-lane top) | carrier-eco-11, top-eco-4, top-route-2 |
| capacitance against OpenRCX | within 5% overall, R and C within 10% per layer | partition, on the run that the table is fitted on: per layer 0.0%, placement 0.0%, global route +13.6% (make rc-correlation) | carrier-route-4, rc-correlation-1 |
| | | top with the same table: placement -11.8%, global route -4.0%, M5 capacitance -28.3% (make rc-correlation-top) | top-route-2, rc-correlation-1 |
| post-CTS and post-global-route slack | within 25 ps of sign-off's | setup at SS (estimates: typical-only SRAM Liberty): partition -3.8 ps after the tree and -9.8 ps after global route against +4.2 ps in sign-off (8.0 and 14.0 ps); top -79.9 ps after the tree and -19.8 ps after global route against -42.7 ps (37.2 ps, over the limit, and 22.9 ps) (make slack-correlation) | carrier-eco-11, top-route-6 |
| scan shift through every chain | both levels | partition's eight chains at placement and routed; the top's ten chains through the eight partitions' routed netlists in the top after its ECO, before the last step's two threshold swaps, three lock-up latches (make scan-sim-top SCAN_TOP_STAGE=eco) | carrier-route-4, top-eco-4 |
| power | none in the specification | partition 56.0 mW, top 459.6 mW with its eight partitions, on the bench's workload at TT | carrier-eco-11, top-eco-4 |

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
(`scripts/four_state_sim`), a power-up of the AXI4-Lite slave from start
states that hold a request outside its wait state, after which every register
must read its reset value (`scripts/axil_powerup_sim`), the SLVT share of the placed partition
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
| `make top-eco` | timing ECO on the finished top from its own extraction, in the flow variant `eco`: clock stages in front of the partitions, the buffers of late clock branches swapped to SLVT, port registers moved to leaves near the mean, the worst setup paths taken around high-fanout buffer trees, slew and hold repair with new cells (both corners, then FF alone in the functional, the shift and the capture mode), a reroute of the changed nets (a new session after each pin-access stop), threshold swaps for setup, slew and hold on the rewired layout's extraction, and a last step of threshold swaps timed one corner a session (`flow/top/eco_fix.tcl`); its layout is the one that sign-off and the hand-off take |
| `make function` | `signoff` lock, design, bench, coverage and mutant checks |
| `make signoff` | every level to GDS, `signoff` on each, and the project checks below (use `make -k`) |
| `make scan-sim`, `scan-sim-top`, `four-state`, `axil-powerup` | the scan shift simulations of the partition and of the top with its partitions, the four-state simulation and the AXI4-Lite power-up simulation; the top's chain trace also rejects a change of clock branch without a lock-up latch, and a latch clocked on neither branch (`scan-lockup-fault`) |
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
