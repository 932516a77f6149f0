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

![link_bridge routed at commit a013e7b, M1 to M7, with the four partitions](runs/images/link_bridge_route.png)

`make -k signoff` builds both levels from a clean checkout to GDS, judges
them and writes the hand-off views. Its last complete run, at commit a013e7b
at the outlines that the specified utilization gives (84.24 x 42.12 um and
177.12 x 184.14 um), signed off the partition: `SIGNOFF PASS link_port`.
The top, `link_bridge`, failed sign-off on hold alone, besides the link
ports' `tool:` row in `signoff/pending`: four scan_in paths into the
partitions, -36.8 ps at SS in the shift mode, and one path into run control,
-1.3 ps at FF (`runs/outline-closure.rst`). Commits cf7fea5 and 3796303 mend
both in the top's repair sessions and placement; the top has not yet been
judged with them, so the design is not signed off and release 1.0 is not
made.

## Targets and results

The figures are from the `make -k signoff` run at commit a013e7b
(`runs/outline-closure.rst`): sign-off's runs of both levels and the scripts
that the target runs on the same routed layout. `runs/signoff.csv` holds the
partition's recorded figures of that layout, judged again in the project's
checkout with the lock compared (`SIGNOFF PASS link_port: 27 passed`), and
the top's of commit 525486d. `runs/runs.rst` lists every run. Timing is
sign-off's: extracted parasitics, propagated clocks, 5% OCV, setup and hold
at SS, TT and FF in both modes; at the top, sign-off times the partitions
through their Liberty views, and `make flat-timing` reads both levels'
netlists and parasitics. Figures that pass through the SRAMs rest on their
typical-only model and are estimates.

| target | limit | link_port | link_bridge |
| --- | --- | --- | --- |
| flit interval, worst port and direction (bench `workload`) | 2.0 core cycles | 2.000 | 2.000 |
| RX pins to release-buffer write (bench `stream_one_domain`) | 18 core cycles | 13 | 13 |
| setup and hold, func and shift, SS, TT and FF | 0 ps | pass: hold +2.97 ps (FF), setup met (latch borrowing to 0.0) | FAIL: hold -36.8 ps (shift SS, scan_in[5] to u_port1/scan_in[1]; 7 endpoints) and -1.3 ps (FF, u_run_control/halt_q_reg/SI); setup +2.1 ps (TT); flat timing fails on the same paths (-18.4 ps shift SS, -1.8 ps shift FF, -1.3 ps func FF), setup +5.6 ps SS |
| RX clock and data to each lane's capture flops | 60 ps | measured in each instance, next column | pass, 39.5 ps SS, 21.2 ps FF, all four instances |
| RX capture-clock spread across a port's lanes | 80 ps | measured in each instance | pass, 39.9 ps SS, 19.5 ps FF |
| TX transitions from the midpoint between tx_clk edges | 70 ps | measured in each instance | pass, 16.7 ps SS, 12.1 ps FF |
| core_clk skew within the partition / across the hierarchy | 80 / 100 ps | 75.8 to 76.3 ps SS, 42.5 to 42.8 ps FF | pass, 96.8 ps SS, 80.4 ps FF across the hierarchy |
| core_clk insertion from the partition pin / the top root | 350 / 600 ps | 300.4 to 301.2 ps SS | pass, 573.9 ps SS from the top pin (347.2 ps FF) |
| rx_clk insertion | 350 ps | 308.2 to 309.6 ps SS | (the partition's figure, in each instance) |
| tx_clk insertion | 420 ps | 354.7 to 355.4 ps SS | (the partition's figure, in each instance) |
| idle standard-cell power over full load, both levels | 15% | - | pass, 5.94% (2.535 of 42.693 mW, routed netlists of both levels, extracted parasitics) |
| SLVT share of cells | 35% | 0.6% | 1.0% of all 106,333 cells of both levels |
| utilization, as a target within one outline step | 60% / 54% | 59.85% (60 +-1.63) | pass, 54.05% (54 +-0.29) |
| die area (goals) | 3,550 / 32,650 um2 | 3,548.2 um2 (84.24 x 42.12 um) | 32,614.9 um2 (177.12 x 184.14 um) |
| channels | 12 um | - | 6.05 um between partitions, 11.46 um in SRAM pairs |
| routing layers | M1-M5 / M1-M7 | M2-M5 | M2-M7 |
| IR drop | 1.0% / 2.0% | 0.18% | pass, 1.29% (estimate) |
| DRC, LVS, router violations | none beyond a stock block | pass, 0 | pass, 0 |
| placed cells (taps and fill aside) | 20,000 / 16,000 planned | 12,741 | 55,369 (106,333 in all with the four partitions) |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all / control | 85% / 70% | 100% / 100% | 96.7% / 95% (29 of 30, 19 of 20) |
| scan shift through every chain | pass | pass, 4 chains of 636 to 638 flops | pass, 8 chains of 2,087 to 2,093 flops through the partitions, routed netlists |
| four-state reset simulation, RTL and synthesized netlist | no output unknown | - | pass, 16 of 16 outputs known |

## Closed and open

Closed at this commit:
- The outlines that the specified utilization gives, derived from the
  routed-to-synthesized area of the 525486d build (`doc/spec.rst`,
  Floorplan): 84.24 x 42.12 um (3,548.2 um2, goal 3,550) and 177.12 x
  184.14 um (32,614.9 um2, goal 32,650), with routed utilization 59.85% and
  54.05% against targets of 60% and 54%. Sign-off's `goals` check passes at
  both levels, and `make layout-figures` accepts only a figure within one
  outline step of its target.
- The partition, `link_port`, from RTL to GDS by `make`, signed off
  (`SIGNOFF PASS link_port`, run at a013e7b, judged again with the lock
  compared; `signoff run --release` passes too, 28 checks): setup and hold in both modes at SS, TT and FF with extracted
  parasitics, DRC and LVS, IR drop 0.18%, 100% of the drawn mutants caught.
  Its placement density (0.63) spreads the cells over the whole core but the
  north-east corner under the TX pins, where the TX launch flops and spine
  stand (`runs/images/link_port_place.png`).
- The top's scan chains balanced: each of the eight runs through one chain
  of an east and one of a west partition, with a lockup latch behind each,
  then an eighth of the top's flops, 2,087 to 2,093 flops a chain (mean
  2,090.5), held to 10% of the mean by `make check-scan-plan` in CI, by the
  floorplan check and by the scan simulation.
- The bench sees each partition's idle clock gates at the pins: halted and
  idle, the TX pattern's marker phase shows that no core gate passed an edge,
  and a flit without the link active lead finds the RX gate shut. The two
  mutants that hold a core gate open are caught; three patches in
  `tests/cases/bench/` make the run fail.
- At the top, every sign-off check but `slack` passes at the new outline:
  DRC, LVS, IR drop (estimate), power, crossings, clocks, equivalence,
  gate-level simulation, mutants, levels and goals. The per-lane table of
  all four instances, the clock report, the layout figures, the idle ratio,
  the scan shift simulation and the four-state simulation pass on the same
  layout.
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

Open:
- Hold at the top. The run at a013e7b missed it on the scan_in ports' paths
  into the partitions (-36.8 ps at SS in the shift mode) and on one path into
  the registers of core_clk's register branch (-1.3 ps at FF); flat timing
  fails on the same paths. Placement parasitics had read both as met
  (`runs/outline-closure.rst`). Commit cf7fea5 gives those paths more margin
  in the top's repair sessions; a rebuild with it, stopped after those
  sessions, showed the scan_in nets taking no hold buffer at all, since as nets from a port straight to a
  partition pin they were dont_touch, and commit 3796303 buffers the scan_in
  ports at placement. The top has not been judged with both.
- The link ports' `tool:` row: the 276 link, clock and reset ports meet a
  partition pin with no top-level buffer; each has its own buffer inside the
  partition at that edge. Sign-off takes the partition pin for logic, and
  signoff 1.6d still does on the new layout. With hold mended it would be the
  only item that keeps the top from `SIGNOFF PASS`.
- Release 1.0 (`make -k signoff` from a clean checkout at the release commit,
  `signoff run --release` at both levels, the per-lane skew table and idle
  ratio in `runs/`, the tag) is not made.
- Narrow margins at the new outline: core_clk skew 96.8 ps across the
  hierarchy (limit 100) and 76 ps inside each partition (limit 80), where
  the 525486d layout had 60.9 and 57 ps; the TX window through the
  partitions' views is about 5 ps wide at SS, and the ECO stage's flavour
  trims hold each port inside it.
- The top's band leaves its corners empty at placement
  (`runs/images/link_bridge_place.png`, commit a013e7b): the placer packs at
  a density of 0.65 over a 52% average. A density nearer the average, as the
  partition now has, is the next step there.
- One mutant of each kind survives at the top, 29 of 30 and 19 of 20:
  holding haddr[4] at 1 in the AHB slave's test of `word >= 8` changes no
  result, because the test depends on word bits 5 to 3 only, but the tool's
  proof does not finish on the whole top; the TX gearbox's half-select reset
  to 0 changes only the link cycle of the TX training pattern that carries
  the marker, a phase that the interface leaves free because the FPGA's
  receiver finds it.
- A core reset cuts the TX link cycle in flight; the FPGA must discard that
  flit (`doc/design_review.rst`, T2).
- Builds repeat only at the same thread count.
- The partition and the top are off their planned sizes (20,000 and
  16,000): the partition places 12,741 cells and the top 55,369 (106,333 in
  all). The top's synthesized netlist stays inside 1.5 times its limits
  file, so the size check passes.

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
| `make -k signoff` | every level from the committed files to GDS, `signoff run --record` at both levels, then the scan shift simulation of both levels, the four-state simulation, the measurement scripts, the idle power ratio and the hand-off views |
| `make scan-sim LEVEL=<level>` | flushes a pattern through every scan chain of the routed netlist |
| `make four-state` | Icarus simulation of the RTL and the synthesized netlist from an all-X start: no output unknown after reset |
| `make flat-timing`, `make lane-skew`, `make clock-report`, `make layout-figures` | flat timing across the hierarchy, the per-lane skew table, clock insertion and skew, utilization, channels, SLVT share and routing layers |
| `make idle-power` | halted standard-cell power over full-load power from the workload's two windows, on the netlists of both levels |
| `make handoff` | gathers the views for chip integration of both levels into `build/handoff/` with a manifest (`doc/integration.rst`, Hand-off views) |
| `make release-tables` | copies the per-lane skew table and the idle ratio of a `make -k signoff` build into `runs/`, with the run and commit named |
| `make check-scan-plan` | the top's scan plan against the 10% bound on chain length, from the synthesized netlist and the partition's placed chains |
| `make model` | the two Murphi models and their rule variants |
| `make check` | the test command: bench, mutants, coverage, the partition flow checks, the early sign-off of both levels and the scan plan |

The repository holds `rtl/` (common wrappers, `port/`, `top/`, the SRAM model),
`tb/`, `model/`, `constraints/`, `flow/` (the Tcl flow library, the stages, and
per-level setup, floorplan and clock files), `scripts/`, `designs/`,
`signoff/`, `doc/` (specification, interface, integration notes, design
review), `tests/cases/` and `runs/`.
