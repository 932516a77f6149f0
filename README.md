# Zavijava-BRG link bridge

The link bridge joins the four FPGA links of a prototyping hub chip. Each FPGA
sends 64-bit flits that carry the Gray-coded pointers and handshake toggles of a
user design cut across the FPGAs, and the bridge releases every flit at the
destination domain's second virtual edge after its stamp, so prototype runs
repeat cycle for cycle. It is built in ASAP7 at a 1.0 GHz core clock as four
hardened `link_port` partitions (DDR lane capture, deskew and training, RX FIFO,
TX queue and launch) around a `link_bridge` top with the crossbar, eight
`fakeregfile_128x64` release-buffer SRAMs, 11 per-domain phase counters, four
release schedulers and an AHB-Lite register block.

![link_bridge routed in run release-1.5 at commit eb50ed8, M1 to M7, with the four partitions](runs/images/link_bridge_route_release_1.5.png)

Release 1.5 is the layout of run release-1.5 (`runs/release-1.5.rst`):
`make -k signoff` from a clean clone at commit 5678621 with 8 threads,
continued in that clone at cd918c4 and eb50ed8, whose changes the make rules
rebuilt from the stages they touched. It mends three functional faults of
the RTL (the TX training marker phase after a halt, a release slot lost when
an append links to a head about to be picked, and an RX reset reaching the
FIFO's read side at two core edges) and two that a review of the mends found,
and keeps every figure the documents state. The partition is signed off
(`SIGNOFF PASS link_port`). The top is open only on the link ports' `tool:`
row (`SIGNOFF OPEN link_bridge`), so it is not signed off; every project
script passes on the same layout. The figures of the targets table below
are release 1.4's unless the Release 1.5 section gives them again.

## Targets and results

The figures are from run release-1.4 at commit 01cb1c0: sign-off's runs of
both levels and the scripts that `make -k signoff` runs on the same routed
layout. `runs/signoff.csv` holds sign-off's recorded figures of that layout
(rows `link_port` and `link_bridge`; the `_tx_reset` rows are release 1.1's),
and `runs/runs.rst` lists every run. Timing is sign-off's: extracted
parasitics, propagated clocks, 5% OCV, setup and hold at SS, TT and FF in both
modes. At the top, sign-off times the partitions through their Liberty views,
whose check arcs lack the partition's derate (`signoff/pending`,
`link_port_view_check_derate`), and `make flat-timing` reads both levels'
netlists and parasitics. Figures that pass through the SRAMs rest on their
typical-only model and are estimates.

| target | limit | link_port | link_bridge |
| --- | --- | --- | --- |
| flit interval, worst port and direction (bench `workload`) | 2.0 core cycles | 2.000 | 2.000 |
| RX pins to release-buffer write (bench `stream_one_domain`) | 18 core cycles | 13 | 13 |
| setup and hold, func and shift, SS, TT and FF | 0 ps | pass: hold +5.9 ps (FF), setup met (latch borrowing to 0.0) | **miss**: hold -12.2 ps in the shift mode at FF into `u_port2`, 67 endpoints; functional hold +1.4 ps (FF), setup +8.7 ps (SS), TX outputs +6.9 ps setup (FF) and +13.1 ps hold (SS) |
| flat timing across the hierarchy, func and shift, SS and FF | 0 ps | - | **miss**: shift mode at FF -17.1 ps into `u_port2`, 84 endpoints; the rest pass, setup +8.7 ps (SS), functional hold +1.4 ps (FF) |
| RX clock and data to each lane's capture flops | 60 ps | measured in each instance, next column | pass, 26.6 ps SS, 20.0 ps FF, all four instances |
| RX capture-clock spread across a port's lanes | 80 ps | measured in each instance | pass, 18.5 ps SS, 13.8 ps FF |
| TX transitions from the midpoint between tx_clk edges | 70 ps | measured in each instance | pass, 17.8 ps SS, 10.3 ps FF |
| core_clk skew within the partition / across the hierarchy | 80 / 100 ps | 61.8 ps SS, 40.5 ps FF | pass, 73.8 ps SS, 72.6 ps FF across the hierarchy |
| core_clk insertion from the partition pin / the top root | 350 / 600 ps | 192.4 ps SS | pass, 462.3 ps SS from the top pin (290.6 ps FF) |
| rx_clk insertion | 350 ps | 257.9 ps SS | (the partition's figure, in each instance) |
| tx_clk insertion | 420 ps | 269.0 ps SS | (the partition's figure, in each instance) |
| idle standard-cell power over full load, both levels | 15% | - | pass, 9.21% (2.260 of 24.549 mW, routed netlists of both levels, extracted parasitics, estimate) |
| SLVT share of cells | 35% | counted with the top, next column | 2.7%, 2,408 of 89,997 cells of both levels |
| worst signal slew, every corner | 320 ps | 222.0 ps (SS) | 296.2 ps (SS) |
| utilization, as a target within one outline step | 60% / 54% | 58.99% (60 +-1.75) | pass, 54.24% (54 +-0.27) |
| die area (goals) | 3,550 / 32,650 um2 | 3,023.3 um2 (77.76 x 38.88 um) | 30,494 um2 (164.16 x 185.76 um) |
| channels | 12 um | - | 6.05 um between partitions, 11.46 um in SRAM pairs |
| routing layers | M1-M5 / M1-M7 | M2-M5 | M2-M7 |
| IR drop | 1.0% / 2.0% | 0.25% | pass, 1.34% (estimate) |
| DRC, LVS, router violations | none beyond a stock block | pass, 0 | pass, 0 |
| placed cells (taps and fill aside) | 20,000 / 16,000 planned | 8,985 | 54,057 (89,997 in all with the four partitions, against 96,000 planned) |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | 93.3% / 100% (28 of 30, 20 of 20) |
| scan shift through every chain | pass | pass, 4 chains | pass, 8 chains of 2,087 to 2,093 flops through the partitions, routed netlists |
| four-state reset simulation, RTL and synthesized netlist | no output unknown | - | pass |

## Release 1.5

The repairs, the tests that fail before each and the passes of the run are
in `runs/release-1.5.rst`; the review rows are V1 to V4 of
`doc/design_review.rst`.

| figure | target | release 1.4 (run release-1.4) | release 1.5 (run release-1.5 at eb50ed8) |
| --- | --- | --- | --- |
| `SIGNOFF` link_port | PASS | PASS, 27 checks | PASS, 27 checks |
| `SIGNOFF` link_bridge | open on the `tool:` row at most | FAIL on shift-mode hold at FF (-12.2 ps) | OPEN on the `tool:` row alone, 27 checks pass |
| flat timing, func and shift, SS and FF | pass | shift FF -17.1 ps | pass: setup +5.0 ps (SS), hold +2.0 ps (func, FF), +0.2 ps (shift, FF) |
| flit interval / RX pins to buffer write | 2.0 / 18 core cycles | 2 / 13 | 2 / 13 |
| full-load standard-cell power (estimate) | 29.48 mW | 24.549 mW | 24.783 mW |
| idle over full load | 15% | 9.21% | 9.22% |
| core_clk skew in the partition, SS / FF | 80 ps | 61.8 / 40.5 ps | 59.3 / 43.4 ps |
| core_clk skew across the hierarchy, SS / FF | 100 ps | 73.8 / 72.6 ps | 96.8 / 66.4 ps |
| core_clk insertion from the top pin, SS / FF | 600 ps | 462.3 / 290.6 ps | 479.5 / 289.9 ps |
| lane table RX / TX, SS and FF | 60 / 70 ps | 26.6, 20.0 / 17.8, 10.3 ps | 33.8, 17.5 / 17.6, 8.3 ps |
| utilization, partition / top | 60% / 54% within a step | 58.99% / 54.24% | 59.61% / 54.08% |
| top die | 32,650 um2 | 164.16 x 185.76 um | 164.16 x 186.30 um (30,583 um2) |
| SLVT share | 35% | 2.7% | 2.9% (2,562 of 89,799 cells) |

Release 1.5 is rebuilt by

    git checkout eb50ed8
    make -k signoff NUM_THREADS=8

Closed in release 1.5: the shift-mode hold between the levels (each
partition's core registers now meet scan_clk with its rx registers, and the
top's chains are sized from that mean), the three repairs and the two review
findings, and the text that said something false. Open: the link ports'
`tool:` row; flat hold at FF is thin (+0.2 ps in the shift mode, +2.0 ps
functional); skew across the hierarchy rose to 96.8 ps at SS, within its
100 ps limit, cause not traced; the partition's own TX setup and the views'
missing check derate (both in `signoff/pending`); a read of the AHB slave
whose last wait state meets a core reset gets OKAY with cleared bits, which
the interface specification states and the RTL does not mend;
`signoff run --release` was not run on this layout.

## Release 1.4

Release 1.4 gates the partition a word at a time (`doc/spec.rst`, Word gates
in the partition): a gate per RX FIFO entry and per TX queue entry, one for
the training registers and one for the status lane offsets, 26 in all over
1,924 registers of each partition. Each gate hangs below the first buffer of
its root gate's tree, and the core_clk path that every gated register shares
is SLVT, so the registers behind the gates lie level with the tree's own and
40 ps earlier than in release 1.3. The gates took out the entries' hold muxes,
so both outlines were derived again. `runs/release-1.4.rst` records the
clock-stage attempts, the outline and the runs.

| figure | target | release 1.3 (run release-1.3c) | release 1.4 (run release-1.4) |
| --- | --- | --- | --- |
| full-load standard-cell power, both levels (estimate) | 29.48 mW | 34.682 mW | 24.549 mW (-29.2%) |
| the top's share / each partition's | - | 13.405 / 5.30 to 5.33 mW | 13.415 / 2.77 to 2.79 mW |
| clock power | - | 13.074 mW | 8.911 mW |
| idle over full load | 15% | 6.35% | 9.21% |
| partition word gates / registers behind them, per partition | - | 0 / 0 | 26 / 1,924 |
| `SIGNOFF` link_port | PASS | PASS, 27 checks | PASS, 27 checks |
| `SIGNOFF` link_bridge | open on the `tool:` row at most | OPEN on the `tool:` row | FAIL on shift-mode hold at FF (-12.2 ps), open on the `tool:` row |
| flat timing, func and shift, SS and FF | pass | pass | shift FF -17.1 ps into `u_port2`; the rest pass |
| core_clk skew in the partition, SS / FF | 70 ps | 47.0 / 27.1 ps | 61.8 / 40.5 ps |
| core_clk skew across the hierarchy, SS / FF | 85 ps | 92.1 / 75.4 ps | 73.8 / 72.6 ps |
| core_clk insertion from the top pin, SS / FF | 600 ps | 508.2 / 305.9 ps | 462.3 / 290.6 ps |
| TX outputs at the top through the views, setup SS / TT / FF | +5 ps | +10.5 / +8.2 / +6.3 | +11.6 / +10.1 / +6.9 |
| TX outputs at the top through the views, hold SS / TT / FF | +5 ps | +6.8 / +31.3 / +43.1 | +13.1 / +38.0 / above +41.2 |
| partition's own TX slack, SS setup / SS hold / TT hold / FF setup | within 1 ps of 22.55 / 18.42 / 36.71 / 18.77 | release 1.2's | 21.15 / 21.95 / 40.55 / 17.19 (setup misses) |
| worst signal slew | 310 ps | 319.8 ps (FF) | 296.2 ps (SS) |
| utilization, partition / top | 60% / 54% within a step | 59.31% / 54.26% | 58.99% / 54.24% |
| placed cells, both levels (planned 96,000) | - | 104,266 | 89,997 (54,057 at the top) |
| outlines | - | 84.24 x 42.12 and 177.12 x 184.14 um | 77.76 x 38.88 and 164.16 x 185.76 um |

| level | `signoff run --record` in the clean clone | `signoff run --release` on the same layout |
| --- | --- | --- |
| `link_port` | `SIGNOFF PASS link_port: 27 passed` | `SIGNOFF PASS link_port: 28 passed` |
| `link_bridge` | `SIGNOFF FAIL link_bridge (not signed off): 26 passed; failed: slack; open: electrical` | `SIGNOFF FAIL link_bridge (not signed off): 27 passed; failed: slack, electrical` |

The shift-mode hold was put on its pending row after the run; no sign-off
run of the top has been made with that row in place. Release 1.4 is rebuilt
by

    git checkout 01cb1c0
    make -k signoff NUM_THREADS=8

and the record commits after it change only `README.md`, `doc/`, `runs/`
and `signoff/pending`.

Met in release 1.4: the power target, the idle ratio, the skew across the
hierarchy at 85 ps (whose pending row is gone), the slew margin, the lane
table, the TX window at the top and the utilization of both levels. Open:
the shift-mode hold into the partitions at FF, in sign-off and in flat
timing (one attempt; next, set each scan_clk delay chain from the partition's
mean scan_clk latency in the shift mode); the partition's own TX setup, 1.40
ps (SS) and 1.58 ps (FF) below release 1.2's where 1 ps was allowed; the
partition views' check arcs, which lack the 5% derate and read hold 6.6 to
13.1 ps better at FF than the derated partition (`doc/integration.rst` gives
the margin to keep); and the link ports' `tool:` row.

## Release 1.3

Release 1.3 puts the top's rarely loaded registers behind 190 word-level clock
gates (`doc/spec.rst`, Word-level clock gates) and keeps the partition of
release 1.2. Its build is run release-1.3c, `make -k signoff` at commit
93aa726 from a clean clone with 8 threads (`runs/release-1.3.rst`). The
partition is signed off (`SIGNOFF PASS link_port`, the database of release
1.2); the top is open only on the link ports' `tool:` row, as in release 1.2.
Full-load power falls from 42.268 to 34.682 mW, inside the 35.93 mW target.
The skew across the hierarchy misses its 85 ps target at SS (92.1 ps,
limit 100) and stays in `signoff/pending`.

| figure | target | release 1.2 (run release-1.2c) | release 1.3 (run release-1.3c) |
| --- | --- | --- | --- |
| full-load standard-cell power, both levels (estimate) | 35.93 mW | 42.268 mW | 34.682 mW (-17.9%) |
| the top's share / each partition's | - | 20.974 / 5.31 to 5.34 mW | 13.405 / 5.30 to 5.33 mW |
| clock power | - | 14.890 mW | 13.074 mW |
| idle over full load | 15% | 4.93% | 6.35% |
| word gates / registers behind them | - | 0 / 0 | 190 / 5,106 |
| `SIGNOFF` link_port | PASS | PASS, 27 checks | PASS, 27 checks, the database of release 1.2 |
| `SIGNOFF` link_bridge | open on the `tool:` row at most | OPEN on the `tool:` row | OPEN on the `tool:` row; 27 checks pass |
| flat timing, func and shift, SS and FF | pass | pass | pass: hold +7.3 ps shift SS, +2.0 ps shift FF, +2.1 ps func FF; setup +6.0 ps SS |
| core_clk skew across the hierarchy, SS / FF | 85 ps | 79.8 / 68.1 ps | 92.1 / 75.4 ps (missed at SS) |
| core_clk insertion from the top pin, SS / FF | 600 ps | 498.6 / 300.2 ps | 508.2 / 305.9 ps |
| TX outputs at the top through the views, setup SS / TT / FF | +5 ps | +10.5 / +8.4 / +6.5 | +10.5 / +8.2 / +6.3 |
| TX outputs at the top through the views, hold SS / TT / FF | +5 ps | +6.1 / +30.6 / +42.6 | +6.8 / +31.3 / +43.1 |
| TX outputs in the shift mode, hold at FF | 0 | +6.2 ps | +18.9 ps |
| top sign-off, worst setup (SS) / hold (FF) | 0 | +5.1 / +2.5 ps | +6.0 / +2.1 ps |
| top utilization | 54% within one step (0.29) | 54.18% | 54.26% |
| placed cells, both levels (planned 96,000) | - | 105,844 | 104,266 (54,098 at the top) |
| outlines | - | 84.24 x 42.12 and 177.12 x 184.14 um | the same |

Every project script passes on the layout of run release-1.3c: flat timing
in both modes at SS and FF, the scan shift simulation of both levels, the
four-state simulation of the RTL and the netlist, the lane table (RX within 46.3 ps at SS and 19.6 ps at FF, TX within 16.8 and 10.7 ps),
the clock report, the layout figures, the idle ratio and the hand-off.

What changed on the way from run release-1.3 (at 2b6e570, which failed the
top's clock slew, flat timing in the shift mode and the top's utilization;
the record gives the figures of each build):

- Each SRAM's clock pins hang on a BUFx16f of their own (commit 63e8502),
  which cleared the 70.1 ps of clock slew at TT.
- The repair sessions keep 40 ps of hold uncertainty, in place of 23, at the
  registers of core_clk's free branch (commit a410eaa), whose routed clock
  came 23 ps further behind the ports' reference than placement estimated.
- Each partition's `scan_clk` delay chain is BUFx12f in SLVT with a 60 ps lead
  (commit d720c33), in place of BUFx4f in LVT with 20 ps. The LVT chain took
  longer at SS against the top's tree than at FF, so the paths into the
  partitions lost most of their hold at SS (-3.6 ps flat in run release-1.3,
  -21.6 ps in a trial build); with the SLVT chain flat timing keeps +7.3 ps
  in the shift mode at SS and +2.0 ps at FF.
- The ECO relieves slew at FF by stepping the loads of a net near the limit
  to R, where setup at SS allows (commit 93aa726): in run release-1.3b at
  2c35184 one net read 320.1 ps of slew at FF against 320, and 319.8 ps after
  it.
- The top's band stays at 97.74 um, the largest step within the die-area
  goal: run release-1.3a at a410eaa took it one step up and failed sign-off's
  `goals` (32,711 against 32,650 um2). With fewer hold buffers behind the
  SLVT chains the top's utilization came within its step.

Open in release 1.3: the skew across the hierarchy at SS (92.1 ps against 85,
from `u_port2`'s TX launch spine at 416.0 ps to
`gen_domain[6].u_phase/accumulator_q[15]` at 508.2 ps, behind a word gate whose
registers come after the gated tree's own), the link ports' `tool:` row, and
the partition's TX slack row of release 1.2 (Closed and open).

Release 1.3 is commit 9efaa18 and rebuilds from there:

    git checkout 9efaa18
    make -k signoff NUM_THREADS=8

## Release 1.2

Release 1.2 is commit 4afcfd8 and rebuilds from there:

    git checkout 4afcfd8
    make -k signoff NUM_THREADS=8

Release 1.2 rebuilds both levels from RTL that carries the TX reset fix of
release 1.1 (design review row T2), with a clock plan that wins back the
skew and TX-window margin that release 1.1 had nearly used up. The outlines,
the limits and the function are those of release 1.1. Its figures come from
run release-1.2c, `make -k signoff` at commit 7459bf0 from a clean clone with
8 threads, 136 minutes (`runs/release-1.2.rst`). The commits after 7459bf0
change only this file, `doc/`, `runs/` and the reason text of
`signoff/pending`, so they build the same databases.

| level | `signoff run --record` in the clean clone | again in the checkout, lock compared | `signoff run --release` in the checkout |
| --- | --- | --- | --- |
| `link_port` | `SIGNOFF PASS link_port: 27 passed`, the TX reset fault caught by 20 checks | `SIGNOFF PASS link_port: 28 passed` | `SIGNOFF PASS link_port: 29 passed` |
| `link_bridge` | `SIGNOFF OPEN link_bridge (not signed off): 27 passed; open: electrical`, the link ports' `tool:` row | `SIGNOFF OPEN link_bridge (not signed off): 28 passed; open: electrical` | `SIGNOFF FAIL link_bridge (not signed off): 29 passed; failed: electrical`, the same `tool:` row, which the release bars do not allow to stay open |

| figure (ps) | target | release 1.1 | release 1.2 |
| --- | --- | --- | --- |
| core_clk skew inside each partition, SS / FF | 70 | 75.9 / 42.3 | 47.0 / 27.1 |
| core_clk skew across the hierarchy, SS / FF | 85 | 97.6 / 80.0 | 79.8 / 68.1 |
| TX outputs at the top through the views, setup, SS / TT / FF | +5 | +1.8 at worst (TT) | +10.5 / +8.4 / +6.5 |
| TX outputs at the top through the views, hold, SS / TT / FF | +5 | +1.35 at worst (SS) | +6.1 / +30.6 / +42.6 |
| partition's own TX slack, SS setup / SS hold / TT hold / FF setup | release 1.1's | 23.13 / 18.73 / 36.99 / 18.41 | 22.55 / 18.42 / 36.71 / 18.77 |

Every target of the release is met but the last: three of the partition's
own TX figures lie 0.28 to 0.58 ps below release 1.1's, since the
forwarded clock's cells that centre its window move it in steps of 2 to 8 ps.
That miss stands in `signoff/pending` with its cause and the attempts made.
Three earlier builds of the release failed and are recorded with their causes
and fixes: release-1.2a (port skew at the top), release-1.2 (port skew, and
shift-mode hold into a partition's `scan_en` pin) and release-1.2b (the same
hold miss, and flat timing into the partitions in the shift mode, from a
shift-mode balance that placement parasitics misjudged by 44 ps).

## Hand-off

Signed off in release 1.4: `link_port`, the partition, at every mode and
corner. Not signed off: `link_bridge`, the top, which fails shift-mode hold at
FF into `u_port2` and is open on the link ports' `tool:` row. Each miss
stands on a row of `signoff/pending` with its figure and cause:

| pending row | figure | reason |
| --- | --- | --- |
| `link_bridge*:electrical:port_buffers` | 272 ports meet a partition pin with no top-level buffer | `tool:` sign-off takes a hardened partition's pin for logic. Each of the 272 link, forwarded-clock and RX-reset ports is wired from the die edge to the partition pin 1.08 um below it, and each has its own port buffer inside the partition at that edge, which the partition's sign-off finds. The partition's sign-off and the top's LVS stand in. |
| `link_bridge:slack:hold/shift/FF` | -12.2 ps, `rx_data2[26]` to `u_port2/rx_data[26]`, 67 endpoints | The partitions' `scan_clk` delay chains are set from their `core_clk` latency, which the SLVT core path of release 1.4 made 39 ps shorter, so the partitions' registers come late against the top's in the shift mode. One attempt. |
| `link_bridge_flat_shift_hold` | -17.1 ps flat, into `u_port2/u_tx_queue/dn_flit_q[38]`, 84 endpoints | the same cause |
| `link_port_tx_slack_vs_release_1_1` | SS setup 21.15, SS hold 21.95, TT hold 40.55, FF setup 17.19 ps against release 1.2's 22.55, 18.42, 36.71 and 18.77 ps | The window at SS is 2.2 ps wider but its centre moved towards hold, and the forwarded clock's cells that centre it move it in steps of 2 to 8 ps. |
| `link_port_view_check_derate` | view-timed hold 6.6 to 13.1 ps better at FF than the derated partition | The tool's timing-model writer sets the 5% derate aside, so the views' check arcs lack it. `doc/integration.rst` gives the margin to keep. |

`make -k signoff` also writes the hand-off views. `make handoff` gathers
them from the routed databases into `build/handoff/<level>/`, with
`build/handoff/manifest.txt` naming each file's level, corner or mode and
commit:

| view | link_port | link_bridge |
| --- | --- | --- |
| GDS | `link_port.gds` | `link_bridge.gds` |
| abstract LEF | `link_port.lef` | `link_bridge.lef` |
| Liberty, SS, TT and FF, each written in a session of its own | `link_port_<corner>.lib` | `link_bridge_<corner>.lib` (estimate) |
| routed netlist | `link_port.v` | `link_bridge.v` |
| SPEF, one for all corners (the kit has one RC model) | `link_port.spef` | `link_bridge.spef` (estimate) |
| SDC per mode | `link_port.func.sdc`, `link_port.shift.sdc` | `link_bridge.func.sdc`, `link_bridge.shift.sdc` |

The per-lane skew table of all four instances (RX and TX, SS and FF) is in
`runs/lane_skew_release_1.4.txt`, the idle power ratio in
`runs/idle_power_release_1.4.txt` and the power breakdown in
`runs/power_breakdown_release_1.4.txt`, copied from run release-1.4 by `make
release-tables` (earlier releases' stand beside them).
`doc/integration.rst` holds the integration notes.

## Release 1.1

Release 1.1 is release 1.0 with the TX reset ECO in the partitions: a core
reset completes a TX link cycle whose `tx_clk` rising edge has passed and
suppresses one whose edge has not come (`doc/design_review.rst`, T2). The ECO
was a script on the released partition database, with the RTL and bench
changes as patches; the top's database did not change. Its figures come from
run release-1.1, `make -k signoff` at commit 129170a from a clean checkout
with 8 threads (`runs/eco-tx-reset.rst`): `SIGNOFF PASS link_port_tx_reset`,
and the top open on the `tool:` row alone. Release 1.1 is commit 92b11d9, and
it rebuilds from there:

    git checkout 92b11d9
    make -k signoff NUM_THREADS=8

which builds release 1.0, then the ECO (`make eco-tx_reset` at that commit),
and signs off all four configurations. From release 1.2 on the RTL carries the
fix and the ECO stage is no longer part of the build.

## Release 1.0

Release 1.0 is commit b44d15c. Its figures come from run release-1.0, `make
-k signoff` at commit 30f94ac from a clean checkout with 8 threads (2 hours
16 minutes, `runs/release-1.0.rst`). The release commit differs from 30f94ac
only in this file, `doc/`, `runs/` and the reason text of the row in
`signoff/pending`, so it builds the same databases. A second clean
`make -k signoff` at commit de312e0, which has the release commit's build
and sign-off inputs, gave the same verdicts and byte-identical databases.

| level | `signoff run --record` | `signoff run --release` |
| --- | --- | --- |
| `link_port` | `SIGNOFF PASS link_port: 27 passed` | `SIGNOFF PASS link_port: 28 passed` |
| `link_bridge` | `SIGNOFF OPEN link_bridge (not signed off): 28 passed; open: electrical` | `SIGNOFF FAIL link_bridge (not signed off): 29 passed; failed: electrical`, the same `tool:` row, which the release bars do not allow to stay open |

## Closed and open

Closed at this commit:
- The outlines that the specified utilization gives, derived from the
  routed-to-synthesized area of the 525486d build (`doc/spec.rst`,
  Floorplan): 84.24 x 42.12 um (3,548.2 um2, goal 3,550) and 177.12 x
  184.14 um (32,614.9 um2, goal 32,650), with routed utilization 59.31% and
  54.18% against targets of 60% and 54% in release 1.2. Sign-off's `goals` check passes at
  both levels, and `make layout-figures` accepts only a figure within one
  outline step of its target.
- The partition, `link_port`, from RTL to GDS by `make`, signed off in
  release 1.2 (`SIGNOFF PASS link_port`; in release 1.0 `signoff run
  --release` passed too): setup and hold in both modes at SS, TT and FF with
  extracted parasitics, DRC and LVS, IR drop 0.22%, 100% of the drawn
  mutants caught, and the TX reset fault caught by 20 checks.
  Its placement density (0.63) spreads the cells over the whole core but the
  north-east corner under the TX pins, where the TX launch flops and spine
  stand (`runs/images/link_port_place.png`).
- Hold at the top. The a013e7b layout missed it on the scan_in ports' paths
  into the partitions and at core_clk's register branch; the repair margins
  of cf7fea5 and the scan_in port buffers of 3796303 mend both
  (`runs/outline-closure.rst`). Release 1.2's shorter partition tree moved
  the shift-mode balance between the levels, and the `scan_en` delay and the
  20 ps lead of the partitions' shift-mode registers (commits 368ef5f and
  7459bf0) close it again: sign-off and flat timing pass in both modes at SS
  and FF (`runs/release-1.2.rst`).
- At the top, every sign-off check but `electrical` passes in release 1.2: slack, DRC, LVS, IR drop (estimate), power, crossings, clocks,
  equivalence, gate-level simulation, mutants, levels and goals. The
  per-lane table of all four instances, the clock report, the layout
  figures, the idle ratio, the scan shift simulation, the four-state
  simulation and flat timing pass on the same layout.
- The top's scan chains balanced: each of the eight runs through one chain
  of an east and one of a west partition, with a lockup latch behind each,
  then an eighth of the top's flops, 2,087 to 2,093 flops a chain (mean
  2,090.5), held to 10% of the mean by `make check-scan-plan` in CI, by the
  floorplan check and by the scan simulation.
- The idle clock gates are checked in two places. In the bench a flit without
  the link active lead finds the RX gate shut. `make check-gates` counts the
  core gate's edges while halted and idle, expecting none, and catches both
  patches in `tests/cases/bench/` that hold a core gate open.
- `make handoff` gathers GDS, abstract LEF, Liberty at SS, TT and FF (each
  written in a session of its own, without driving cells on the clock
  ports), the routed netlist, SPEF and both SDCs of both levels with a
  manifest; `doc/integration.rst` holds the integration notes.
- Clock trees designed per level in `flow/<level>/clock.tcl`
  (`doc/spec.rst`, Clock trees), repair one corner and one mode a session,
  slew repair on the global routes, and a flavour-swap ECO on the routed
  database (`flow/stages/eco.tcl`).
- The project's own checks, each seen to fail on a bad input: scan plan and
  scan shift simulation, four-state reset simulation of the RTL and the
  synthesized netlist, flat timing, the per-lane skew table, clock insertion
  and skew, the layout figures and the idle power ratio. Line and branch
  coverage 100% at both levels, in CI.
- The RTL is frozen (`runs/rtl-freeze.rst`), with two changes since, each
  with its report.
- Release 1.1: the TX reset ECO on the released partition database, a
  scripted stage that `make -k signoff` runs after release 1.0, signed off
  at the partition (`SIGNOFF PASS link_port_tx_reset`, with `[frozen]`, goals
  on the size of the change and the undone fix as a fault), with the top's
  database unchanged (`runs/eco-tx-reset.rst`).
- Release 1.2: the TX reset fix in the RTL and the bench, the reset sweep's
  added checks each seen to fail on the undone fix, and the clock plan of
  `doc/spec.rst` (Clock budget): core_clk skew 47.0 ps inside each partition
  (target 70) and 79.8 ps across the hierarchy (target 85) at SS, and at
  least +6.1 ps of hold and +6.5 ps of setup at the top's TX pins through the
  views, at every corner (target +5).
- Release 1.4's power recovery in the partition: 26 word gates a partition
  over 1,924 registers, full load 24.549 mW against the 29.48 mW target
  (estimate), idle 9.21%, and the skew across the hierarchy at 73.8 ps at SS
  against its 85 ps target, which release 1.3 missed at 92.1 ps (run
  release-1.4).
- Release 1.3's power recovery: 190 word-level clock gates at the top over
  5,106 registers, each named by a line of release 1.2's power breakdown
  (`make power-breakdown`, `runs/power_breakdown_release_1.2.txt`), reviewed
  as rows W1 to W4 of `doc/design_review.rst`. Run release-1.3 measures
  34.610 mW at full load against the 35.93 mW target (42.268 mW in release
  1.2), an idle ratio of 6.19%; run release-1.3c, the release build,
  34.682 mW, 6.35%, and at the top's TX pins at least +6.8 ps of hold and
  +6.3 ps of setup at every corner through the views, with the top open
  only on the `tool:` row and every project script passing.

Open:
- Release 1.4: shift-mode hold at FF into the partitions (sign-off -12.2 ps,
  flat -17.1 ps), the partition's own TX setup, and the views' missing check
  derate (Hand-off above). The partition's north-east corner under the TX
  pins is still empty at a placement density of 0.61.
- `link_bridge` is not signed off in any release. The link ports' `tool:`
  row stays open: the 272 link, forwarded-clock and RX-reset ports meet a
  partition pin with no top-level buffer, and each has its own buffer inside
  the partition at that edge. Sign-off takes the partition pin for logic, and
  signoff 1.6d still does on the release 1.2 top (run release-1.2c) and on
  the release 1.3 top (run release-1.3c), where it is the top's only open item. The partition's sign-off and the top's LVS
  stand in for it. `signoff run --release` fails the top on this row alone,
  in release 1.2 as in release 1.0.
- The partition's own TX slack in release 1.2 lies 0.28 to 0.58 ps below
  release 1.1's at SS setup, SS hold and TT hold (`signoff/pending`).
- Shift-mode hold margins between the levels rest on placement estimates
  that misjudge the two clock trees by 24 to 30 ps. In release 1.3 the
  partitions' `scan_clk` chains are SLVT and the ECO corrects them on the
  extracted layout; flat timing keeps +7.3 ps at SS and +2.0 ps at FF in the
  shift mode (run release-1.3c), the FF figure on the paths into `u_port3`,
  where flat timing reads about 10 ps below the view. The chain balance does
  not yet allow for that difference.
- The top's band leaves its corners empty at placement
  (`runs/images/link_bridge_place.png`): the placer packs at a density of
  0.65 over a 52% average. A density nearer the average, as the partition
  now has, is the next step there.
- On the RTL of release 1.3 the locked bench alone catches 93.3% of the
  drawn mutants (28 of 30) and 95% of the control mutants (19 of 20), which
  is what the release bars judge. The bench in `tests/bench/` catches two of
  the three survivors: a bit of a ratio register stuck, and the TX gearbox's
  half-select reset to 0, which moves the TX training marker by one link
  cycle (the interface now fixes that phase). The third, holding haddr[4] at
  1 in the AHB slave's test of `word >= 8`, changes no result, because the
  test depends on word bits 5 to 3 only, but the tool's proof does not finish
  on the whole top.
- Release 1.0 keeps the TX reset fault of design review row T2, which release
  1.1 mends by its ECO: a core reset in the half core cycle after a `tx_clk`
  rising edge cuts the link cycle there.
- The top's Liberty views in the release 1.1 hand-off are those written from
  its released database with the release 1.0 partition views; the ECO moved
  the partition's TX arcs by up to 0.7 ps, and they were not written again.
- Builds repeat only at the same thread count; every release run used 8.
- The partition and the top are off their planned sizes (20,000 and
  16,000): the partition places 12,542 cells and the top 55,676 (105,844 in
  all). The top's synthesized netlist stays inside 1.5 times its limits
  file, so the size check passes.
- The SRAMs have only a typical-corner model, so timing through them, the
  top's IR drop and every power figure that includes them are estimates.

## RTL freeze

The RTL was frozen at commit ec34b7d, and the freeze is recorded in
`runs/rtl-freeze.rst`. From there an RTL change needs a reason from a report,
a review finding or a failing test. The two changes of release 1.0 (commits
422ad42 and 526bcad) and their reasons stand in the same record. Release 1.2
took in the TX reset fix of release 1.1, design review row T2, as its patch
gave it (commit 96369bb). Release 1.3 put the top's rarely loaded registers
behind word-level clock gates (commit ca296d7), each change named by the line
of release 1.2's power breakdown that justifies it
(`runs/power_breakdown_release_1.2.txt`), and reviewed as rows W1 to W4 of
`doc/design_review.rst`. The function is unchanged, and the locked bench
passes on it.

## Building

Tools: the `signoff` command (the project's sign-off), Yosys 0.69 with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model`
also needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make` | both levels through placement, databases under `build/<level>/` |
| `make <level>-<stage>` | one stage and those before it: synth, scan, floorplan, pdn, global_place, place, cts, route, final (with the flavour-swap ECO ahead of it), gds |
| `make link_port-views`, `make link_bridge-views` | a routed level's abstract LEF and one Liberty per corner, each written in a session of its own |
| `make -k signoff` | every level from the committed files to GDS, `signoff run --record` at both levels, then the scan shift simulation of both levels, the four-state simulation, the measurement scripts, the idle power ratio and the hand-off views |
| `make scan-sim LEVEL=<level>` | flushes a pattern through every scan chain of the routed netlist |
| `make four-state` | Icarus simulation of the RTL and the synthesized netlist from an all-X start: no output unknown after reset |
| `make flat-timing`, `make lane-skew`, `make clock-report`, `make layout-figures` | flat timing across the hierarchy, the per-lane skew table, clock insertion and skew, utilization, channels, SLVT share and routing layers |
| `make idle-power` | halted standard-cell power over full-load power from the workload's two windows, on the netlists of both levels |
| `make handoff` | gathers the views for chip integration of both levels into `build/handoff/` with a manifest (`doc/integration.rst`, Hand-off views) |
| `make power-breakdown` | full-load power of the idle-power run's load window by level, unit and group (clock network, register, hold mux, hold buffer, other data path, leakage), checked against its total |
| `make release-tables` | copies the per-lane skew table, the idle ratio and the power breakdown of a `make -k signoff` build into `runs/`, with the run and commit named |
| `make check-scan-plan` | the top's scan plan against the 10% bound on chain length, from the synthesized netlist and the partition's placed chains |
| `make check-gates` | runs that reach nets inside the design, with `INTERNAL_NETS` defined: the partition bench `tests/bench/link_port_gate_tb.sv` in Icarus (edges of the gated clocks against training, writes, pushes, lock changes and a halted idle stretch; the TX marker phase; reset copies against their clock edges; an RX reset split between the read pointer and its synchronizer; a minimum core reset with its crossings at their bounds) and the top bench in Verilator (reset copies against their clock edges) |
| `make model` | the two Murphi models and their rule variants |
| `make check` | the test command: bench, the partition's gate activity, mutants, coverage, the partition flow checks, the early sign-off of both levels and the scan plan |

The repository holds `rtl/` (common wrappers, `port/`, `top/`, the SRAM model),
`tb/`, `model/`, `constraints/`, `flow/` (the Tcl flow library, the stages,
per-level setup, floorplan and clock files), `scripts/`, `designs/`,
`signoff/`, `doc/` (specification, interface, integration notes, design
review), `tests/cases/` (with the faults that sign-off plants), `tests/bench/`
(a bench of the project's own beside the locked one in `tb/`) and `runs/`.

The bench in `tb/` is held fixed. `tests/bench/link_bridge_boundary_tb.sv` is
an `[[extra_bench]]` of `signoff/link_bridge.toml` with better tests for the
mutants that survive the locked bench (every ratio bit, the address map and
its error responses, the TX pattern phase after a core reset that ends inside
an RX reset). Sign-off counts it for coverage and mutants outside `--release`
only, so the release bars judge the locked bench alone.
