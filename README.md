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

`make -k signoff` builds both levels from a clean checkout to GDS and judges
them; at commit 525486d it ran in one piece in 147 minutes at 8 threads
(`runs/make-signoff.rst`), and a second build in another clone repeated it
byte for byte. The partition is signed off: `SIGNOFF PASS link_port`. At the
top, `signoff run signoff/link_bridge.toml --record` passes every check but
one item of the electrical check, the 276 link ports that meet a partition
pin with no top-level buffer, which stands as a `tool:` row in
`signoff/pending` (each has its buffer inside the partition). With that row
the verdict is `SIGNOFF OPEN link_bridge`, so the design is not signed off.
The project's own scripts all pass on the same layout.

## Targets and results

Partition figures are from run partition-route (commit 5cfd320): `signoff
run signoff/link_port.toml --record` (SIGNOFF PASS) and `make lane-skew
clock-report layout-figures MEASURE_LEVEL=link_port` on the routed partition;
the partition built at commit 525486d passes sign-off too, with hold +0.29 ps.
Top figures are from `make -k signoff` at commit 525486d
(`runs/make-signoff.rst`): sign-off's recorded run (`runs/signoff.csv`) and
the scripts that the target runs on its routed layout.
`runs/runs.rst` lists every run. Timing is sign-off's: extracted parasitics,
propagated clocks, 5% OCV, setup and hold at SS, TT and FF in both modes; at
the top, sign-off times the partitions through their Liberty views, and `make
flat-timing` reads both levels' netlists and parasitics. Figures that pass
through the SRAMs rest on their typical-only model and are estimates.

| target | limit | link_port | link_bridge |
| --- | --- | --- | --- |
| flit interval, worst port and direction (bench `workload`) | 2.0 core cycles | 2.000 | 2.000 |
| RX pins to release-buffer write (bench `stream_one_domain`) | 18 core cycles | 13 | 13 |
| setup and hold, func and shift, SS, TT and FF | 0 ps | pass: hold +0.4 ps (FF), setup met (latch borrowing to 0.0) | pass: setup +3.0 ps SS, hold +1.4 ps (sign-off, views); TX lanes +1.4 to +2.6 ps through the views at SS (ECO stage); flat: setup +5.6 ps SS, hold +0.1 ps FF |
| RX clock and data to each lane's capture flops | 60 ps | 43.5 ps SS, 18.1 ps FF (worst lane) | pass, 39.5 ps SS, 18.5 ps FF, all four instances |
| RX capture-clock spread across a port's lanes | 80 ps | 45.8 ps SS, 23.6 ps FF | pass, 45.2 ps SS, 23.1 ps FF |
| TX transitions from the midpoint between tx_clk edges | 70 ps | 26.8 ps SS, 6.9 ps FF | pass, 14.5 ps SS, 10.2 ps FF |
| core_clk skew within the partition / across the hierarchy | 80 / 100 ps | 58.2 ps SS, 34.6 ps FF | pass, 60.9 ps SS, 76.4 ps FF across the hierarchy; under 58 ps within each instance |
| core_clk insertion from the partition pin / the top root | 350 / 600 ps | 302.3 ps SS | pass, 559.6 ps SS from the top pin (348.9 ps FF); under 300 ps from each partition pin |
| rx_clk insertion | 350 ps | 310.5 ps SS | 308.5 to 310.0 ps SS |
| tx_clk insertion | 420 ps | 376.0 ps SS | 375.0 to 375.7 ps SS |
| idle standard-cell power over full load, both levels | 15% | - | pass, 5.78% (2.462 of 42.576 mW, routed netlists of both levels, extracted parasitics) |
| SLVT share of cells | 35% | 0.6% | 1.1% of all 106,166 cells of both levels |
| utilization | 60% / 54% | 56.8% | pass, 52.95% |
| channels | 12 um | - | 6.05 um between partitions, 11.46 um in SRAM pairs |
| routing layers | M1-M5 / M1-M7 | M2-M5 | M2-M7 |
| IR drop | 1.0% / 2.0% | 0.20% | pass (sign-off) |
| DRC, LVS, router violations | none beyond a stock block | pass, 0 | pass, 0 |
| placed cells (taps and fill aside) | 20,000 / 16,000 planned | 12,765 | 55,202 (106,166 in all with the four partitions) |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all / control | 85% / 70% | 100% / 100% | 93% / 90% (28 of 30, 18 of 20) |
| scan shift through every chain | pass | pass, 4 chains of 636 to 638 flops | pass, 8 chains of 1,630 to 2,552 flops through the partitions, routed netlists |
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
- The top, `link_bridge`, from RTL to GDS by `make` (`make -k signoff` at
  commit 525486d):
  setup and hold in both modes at SS, TT and FF through the partitions'
  views, the TX lanes included, DRC, LVS, IR drop, power, crossings, clocks,
  equivalence, gate-level simulation, mutants and levels pass at sign-off.
  Flat timing across the hierarchy passes in both modes at SS and FF, the
  per-lane table of all four instances passes at SS and FF, the core_clk
  tree meets its insertion (559.6 ps) and cross-hierarchy skew (60.9 ps SS,
  76.4 ps FF) targets, utilization is 52.95%, the idle ratio 5.78%, and the
  scan chains flush through the routed netlists of both levels.
- `make -k signoff` from a clean checkout, in one piece at commit 525486d,
  and repeatable: a second build at the same commit and thread count gave
  byte-identical databases, netlists and views at both levels
  (`runs/make-signoff.rst`).
- Clock trees designed per level in `flow/<level>/clock.tcl`
  (`doc/spec.rst`, Clock trees): gates at their roots, one TX spine buffer
  for the 33 launch flops, the forwarded clock and the divider, RX lane data
  matched to the capture clock, SLVT partition branches balanced against the
  top's registers, lockup latches tapped where their falling edge meets the
  registers, a duty-cycle trim at each partition's `core_clk` pin that
  centres its TX lanes, double-spacing trunks.
- `scan_en` through a buffer tree built by location at the top.
- Repair one corner and one mode a session after the tree and after global
  routing, slew repair on the global routes, and a flavour-swap ECO on the
  routed database (`flow/stages/eco.tcl`), which changes no placement or wire
  and extracts with the same via resistances as sign-off.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation through every chain, the four-state reset simulation (Icarus) of
  the RTL and the synthesized netlist, flat timing, the per-lane skew table,
  clock insertion and skew, the layout figures, and the idle power ratio.
- Line and branch coverage 100% at both levels, in CI.
- The RTL is frozen (`runs/rtl-freeze.rst`), with two changes since, each
  with its report: the run-control port's logic depth, and the AHB slave's
  state register, which synthesis had re-encoded into a code with no way out
  of the all-zero state.

Open:
- The 276 link ports meet a partition pin with no top-level buffer; each has
  its own buffer inside the partition at that edge. This stands as a `tool:`
  row in `signoff/pending`: sign-off takes the partition pin for logic, and
  signoff 1.6d still does. It is the only item that keeps the top from
  `SIGNOFF PASS`.
- Builds repeat only at the same thread count: the runs at other counts
  (`runs/make-signoff.rst`, commit e60a2b5 at 4 threads) placed and routed
  differently in detail, which moved slews and one clock slew by a few ps.
- The partition and the top are off their planned sizes (20,000 and 16,000):
  the partition places at 12,765 cells and the top at 55,202 (106,166 in all).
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
- The TX window through the partitions' views is about 5 ps wide at SS, and
  the layout of commit 525486d sits 1.4 to 2.6 ps inside it at each port. A
  layout change that the ECO stage cannot re-centre with flavours (6.6 ps of
  trim range) would show there first. Hold at sign-off is +1.4 ps at worst,
  and flat timing reads +0.1 ps at FF in both modes: the ECO mends hold to
  zero slack, not to a margin, on parasitics that match sign-off's.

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
