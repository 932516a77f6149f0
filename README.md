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

![link_bridge routed, M1 to M7, with the four partitions](runs/images/link_bridge_route.png)

The partition is routed to GDS and signed off: `signoff run
signoff/link_port.toml` gives `SIGNOFF PASS link_port` (run partition-route,
commit 5cfd320, and again on the partition rebuilt at commit 078fb59). The top
is routed to GDS with the four partitions (run top-route, eighth attempt,
commit 912c290) and `signoff run signoff/link_bridge.toml --record` has judged
it: `SIGNOFF FAIL link_bridge`, 24 checks passed. DRC, LVS, IR drop, power,
crossings, clocks, equivalence, the bench on RTL and netlists, coverage and
mutants pass; three timing items miss by 2.7 to 10.9 ps and one net's slew by
5 ps, the top exceeds its utilization limit by 1.3 points, and the top's clock
tree misses its insertion and cross-hierarchy skew targets
(`runs/top-route.rst`, `signoff/pending`). The design is not signed off.

## Targets and results

Partition figures are from run partition-route (commit 5cfd320): `signoff
run signoff/link_port.toml --record` (SIGNOFF PASS, figures in
`runs/signoff.csv`) and `make lane-skew clock-report layout-figures
MEASURE_LEVEL=link_port` on the routed partition. Top figures are from the
eighth attempt of run top-route (commit 912c290, `runs/top-route.rst`):
sign-off's recorded run and `make lane-skew clock-report layout-figures
flat-timing scan-sim idle-power` on its routed layout. `runs/runs.rst` lists every run.
Timing is sign-off's: extracted parasitics, propagated clocks, 5% OCV, setup
and hold at SS, TT and FF in both modes; at the top, sign-off times the
partitions through their Liberty views, and `make flat-timing` reads both
levels' netlists and parasitics. Figures that pass through the SRAMs rest on
their typical-only model and are estimates.

| target | limit | link_port | link_bridge |
| --- | --- | --- | --- |
| flit interval, worst port and direction (bench `workload`) | 2.0 core cycles | 2.000 | 2.000 |
| RX pins to release-buffer write (bench `stream_one_domain`) | 18 core cycles | 13 | 13 |
| setup and hold, func and shift, SS, TT and FF | 0 ps | pass: hold +0.4 ps (FF), setup met (latch borrowing to 0.0) | fails: TX output hold -3.2 ps SS, setup -2.7 ps SS (lockup latch to a partition scan input), shift setup -10.9 ps SS (scan_en); hold met elsewhere (sign-off, views); flat: -62.3 ps setup SS, -92.1 ps shift setup, -0.6 ps hold FF |
| RX clock and data to each lane's capture flops | 60 ps | 43.5 ps SS, 18.1 ps FF (worst lane) | pass, 40.6 ps SS, all four instances |
| RX capture-clock spread across a port's lanes | 80 ps | 45.8 ps SS, 23.6 ps FF | pass, 45.2 ps SS |
| TX transitions from the midpoint between tx_clk edges | 70 ps | 26.8 ps SS, 6.9 ps FF | pass, 18.8 ps SS |
| core_clk skew within the partition / across the hierarchy | 80 / 100 ps | 58.2 ps SS, 34.6 ps FF | fails: 172.0 ps SS, 108.5 ps FF across the hierarchy; under 58 ps within each instance |
| core_clk insertion from the partition pin / the top root | 350 / 600 ps | 302.3 ps SS | fails: 714.7 ps SS from the top pin (396.9 ps FF); under 300 ps from each partition pin |
| rx_clk insertion | 350 ps | 310.5 ps SS | 308.5 to 309.9 ps SS |
| tx_clk insertion | 420 ps | 376.0 ps SS | 375.0 to 375.8 ps SS |
| idle standard-cell power over full load, both levels | 15% | - | pass, 5.73% (2.442 of 42.635 mW, routed netlists of both levels, extracted parasitics) |
| SLVT share of cells | 35% | 0.6% | 0.9% of all 110,847 cells of both levels |
| utilization | 60% / 54% | 56.8% | fails: 55.3% (53.5% on the seventh attempt, with half the hold buffers) |
| channels | 12 um | - | 6.05 um between partitions, 11.46 um in SRAM pairs |
| routing layers | M1-M5 / M1-M7 | M2-M5 | M2-M7 |
| IR drop | 1.0% / 2.0% | 0.20% | pass (sign-off) |
| DRC, LVS, router violations | none beyond a stock block | pass, 0 | pass, 0 |
| placed cells (taps and fill aside) | 20,000 / 16,000 planned | 12,765 | 59,883 (110,847 in all with the four partitions) |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all / control | 85% / 70% | 100% / 100% | 90% / 90% (27 of 30, 18 of 20) |
| scan shift through every chain | pass | pass, 4 chains of 636 to 638 flops | pass, 8 chains through the partitions, routed netlists |
| four-state reset simulation, RTL and synthesized netlist | no output unknown | - | pass, 16 of 16 outputs known |

## Closed and open

Closed at this commit:
- The partition, `link_port`, from RTL to GDS by `make`, signed off
  (`SIGNOFF PASS link_port`, run partition-route): setup and hold in both
  modes at SS, TT and FF with extracted parasitics, DRC and LVS, IR drop
  0.20%, 100% of the drawn mutants caught. Its own measurements pass: the
  per-lane table (RX clock and data within 43.5 ps, TX transitions within
  26.8 ps of the midpoint), core_clk skew 58.2 ps, insertion 302.3 ps
  (core_clk), 310.5 ps (rx_clk) and 376.0 ps (tx_clk), utilization 56.8%.
- The top, `link_bridge`, from RTL to GDS by `make`: detailed routing clean
  once the SRAMs' M4 pins sit on the M4 tracks (`runs/top-route.rst`), DRC,
  LVS, IR drop, power, gate-level simulation and equivalence pass at sign-off,
  the per-lane table of all four instances passes at SS and FF, and the scan
  chains flush through the routed netlists of both levels.
- Clock trees designed per level in `flow/<level>/clock.tcl`
  (`doc/spec.rst`, Clock trees): gates at their roots, one TX spine buffer
  for the 33 launch flops, the forwarded clock and the divider, RX lane data
  matched to the capture clock, the partitions' `core_clk` and `scan_clk`
  pins balanced against the top's registers, a duty-cycle trim at each
  partition's `core_clk` pin that centres its TX lanes, double-spacing trunks.
- Repair one corner and one mode a session after the tree and after global
  routing, slew repair on the global routes, and a flavour-swap ECO on the
  routed database (`flow/stages/eco.tcl`), which changes no placement or wire.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation through every chain, the four-state reset simulation (Icarus) of
  the RTL and the synthesized netlist, flat timing, the per-lane skew table,
  clock insertion and skew, the layout figures, and the idle power ratio.
- Line and branch coverage 100% at both levels, in CI.
- The RTL is frozen (`runs/rtl-freeze.rst`), with two changes since, each
  with its report: the run-control port's logic depth, and the AHB slave's
  state register, which synthesis had re-encoded into a code with no way out
  of the all-zero state.

Open (each stands in `signoff/pending`):
- The top's sign-off fails on three timing items through the partition
  views: TX output hold -3.2 ps at SS (flat, the lanes have 22.8 ps of hold
  and 18.2 ps of setup), setup -2.7 ps from a lockup latch into a partition's
  scan input, which the views time in the functional mode, and shift setup
  -10.9 ps from scan_en into u_port2; and on one net at 0.3247 ns of slew.
- The top's utilization, 55.3% against 54%: the 20 ps hold margin that
  cleared the seventh attempt's hold misses took 6,271 hold buffers in place
  of 2,032.
- The top's clock tree: core_clk reaches the top's clock pins at up to
  714.7 ps from the top pin at SS (limit 600), and the skew across the
  hierarchy is 172.0 ps at SS and 108.5 ps at FF (limit 100); the latest pins
  are the top's lockup latches, the earliest the partitions' registers. Flat
  timing shows -62.3 ps of setup at SS from those latches into the
  partitions' scan inputs and -92.1 ps from scan_en into u_port2 in the shift
  mode.
- The 276 link ports meet a partition pin with no top-level buffer; each has
  its own buffer inside the partition at that edge. This stands as a `tool:`
  row: sign-off takes the partition pin for logic.
- The top merges the partition built at commit 078fb59. The partition
  rebuilt in a checkout of its own with the flow at commit ec7cc8d (slew
  repair before detailed routing, the ECO stage) also gives `SIGNOFF PASS
  link_port`; the chain-split change of commit 912c290 came after that
  rebuild. `make signoff` has not been run in one piece from a clean checkout.
- The partition and the top are off their planned sizes (20,000 and 16,000):
  the partition places at 12,765 cells and the top at 55,448 (106,412 in all).
  The top's synthesized netlist stays inside 1.5 times its limits file, so
  the size check passes.
- Four mutants of the top's configuration survive with the bars passed, 28 of
  30 and 18 of 20 with the bench at this commit. A fifth, one constant bit of a
  status synchronizer's reset value, is caught by the `reset_idle` run, which
  reads each port's status in every core cycle around the end of its RX reset.
  None of the four changes a specified output. Holding haddr[4] at 1 in the AHB
  slave's test of `word >= 8` changes no result, because the test depends on
  word bits 5 to 3 only, but the tool's proof does not finish on the whole top.
  A partition's core clock gate held open, through its test enable or through
  the TX gearbox's busy term, and the gearbox's half-select reset to 0 change
  only the gearbox's count of link cycles. That count decides which link cycle
  of the TX training pattern carries the marker, a phase that the interface
  leaves free because the FPGA's receiver finds it. An open gate costs idle
  power, which no bench run can see.

## RTL freeze

The RTL was frozen at commit ec34b7d, and the freeze is recorded in
`runs/rtl-freeze.rst`. From there an RTL change needs a reason from a report,
a review finding or a failing test; the two changes since (commits 422ad42 and
526bcad) and their reasons stand in the same record.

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
| `make -k signoff` | every level from the committed files to GDS, `signoff run --record` at both levels, then the scan shift simulation of both levels, the four-state simulation, the measurement scripts and the idle power ratio |
| `make scan-sim LEVEL=<level>` | flushes a pattern through every scan chain of the routed netlist |
| `make four-state` | Icarus simulation of the RTL and the synthesized netlist from an all-X start: no output unknown after reset |
| `make flat-timing`, `make lane-skew`, `make clock-report`, `make layout-figures` | flat timing across the hierarchy, the per-lane skew table, clock insertion and skew, utilization, channels, SLVT share and routing layers |
| `make idle-power` | halted standard-cell power over full-load power from the workload's two windows, on the netlists of both levels |
| `make model` | the two Murphi models and their rule variants |
| `make check` | the test command: bench, mutants, coverage, the partition flow checks and the early sign-off of both levels |

The repository holds `rtl/` (common wrappers, `port/`, `top/`, the SRAM model),
`tb/`, `model/`, `constraints/`, `flow/` (the Tcl flow library, the stages, and
per-level setup, floorplan and clock files), `scripts/`, `designs/`,
`signoff/`, `doc/` (specification, interface, integration notes, design
review), `tests/cases/` and `runs/`.
