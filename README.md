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

![link_bridge routed in run release-1.6, M1 to M7, with the four partitions](runs/images/link_bridge_route_release_1.6.png)

Release 1.6 is the hand-off. Its top is the layout of run release-1.6, built
by `make` at commit 409fd79 with 8 threads, and its partition is release 1.5's
layout, whose build inputs did not change (`runs/release-1.6.rst`). The
partition is signed off (`SIGNOFF PASS link_port`). The top passes every
sign-off check but the link ports' `tool:` row (`SIGNOFF OPEN link_bridge`),
so it is not signed off. Every project script passes on the same layouts.

## Targets and results

The figures are those of release 1.6: sign-off's runs of both levels at
commit 074cf9d and the project's scripts on the same routed layouts.
`runs/signoff.csv` holds sign-off's recorded figures (rows `link_port` and
`link_bridge`; the `_tx_reset` rows are release 1.1's), and `runs/runs.rst`
lists every run. Timing is sign-off's: extracted parasitics, propagated clocks,
5% OCV, setup and hold at SS, TT and FF in both modes. At the top, sign-off
times the partitions through their Liberty views, whose check arcs lack the
partition's derate (`signoff/pending`, `link_port_view_check_derate`), and
`make flat-timing` reads both levels' netlists and parasitics. Figures that
pass through the SRAMs rest on their typical-only model and are estimates.

| target | limit | link_port | link_bridge |
| --- | --- | --- | --- |
| flit interval, worst port and direction (bench `workload`) | 2.0 core cycles | 2.000 | 2.000 |
| RX pins to release-buffer write (bench `stream_one_domain`) | 18 core cycles | 13 | 13 |
| setup and hold, func and shift, SS, TT and FF | 0 ps | pass: hold +2.7 ps (shift, FF), setup met (latch borrowing to 0.0) | pass: setup +5.1 ps (SS), hold +1.2 ps (FF, both modes) |
| flat timing across the hierarchy, func and shift, SS and FF | 0 ps | - | pass: setup +5.1 ps (SS), hold +1.2 ps (FF, both modes) |
| RX clock and data to each lane's capture flops | 60 ps | measured in each instance, next column | pass, 33.9 ps SS, 17.5 ps FF, all four instances |
| RX capture-clock spread across a port's lanes | 80 ps | measured in each instance | pass, 16.8 ps SS, 9.3 ps FF |
| TX transitions from the midpoint between tx_clk edges | 70 ps | measured in each instance | pass, 17.3 ps SS, 8.1 ps FF |
| partition's own TX slack against release 1.2's, SS setup / SS hold / TT hold / FF setup | within 1 ps of 22.55 / 18.42 / 36.71 / 18.77 ps | pass, 23.08 / 21.84 / 38.03 / 20.79 ps | - |
| core_clk skew within the partition / across the hierarchy | 80 / 100 ps | 59.3 ps SS, 43.6 ps FF | pass, 91.7 ps SS, 60.1 ps FF |
| core_clk insertion from the partition pin / the top root | 350 / 600 ps | 187.7 ps SS | pass, 454.3 ps SS from the top pin (271.6 ps FF) |
| rx_clk insertion | 350 ps | 258.9 ps SS | (the partition's figure, in each instance) |
| tx_clk insertion | 420 ps | 254.8 ps SS | (the partition's figure, in each instance) |
| full-load standard-cell power, both levels | 29.48 mW | - | 24.862 mW (estimate) |
| idle standard-cell power over full load, both levels | 15% | - | pass, 8.88% (2.208 of 24.862 mW, routed netlists of both levels, extracted parasitics, estimate) |
| SLVT share of cells | 35% | counted with the top, next column | 2.8%, 2,498 of 89,817 cells of both levels |
| worst signal slew, every corner | 320 ps | 229.1 ps (SS) | 274.6 ps (FF) |
| utilization, as a target within one outline step | 60% / 54% | 59.61% (60 +-1.77) | pass, 54.17% (54 +-0.27) |
| die area (goals) | 3,550 / 32,650 um2 | 3,023.3 um2 (77.76 x 38.88 um) | 30,583 um2 (164.16 x 186.30 um) |
| channels | 12 um | - | 6.05 um between partitions, 11.46 um in SRAM pairs |
| routing layers | M1-M5 / M1-M7 | M2-M5 | M2-M7 |
| IR drop | 1.0% / 2.0% | 0.24% | pass, 1.34% (estimate) |
| DRC, LVS, router violations | none beyond a stock block | pass, 0 | pass, 0 |
| placed cells (sign-off's count) | 20,000 / 16,000 planned | 9,199 | 53,021 (89,817 in all with the four partitions, against 96,000 planned) |
| line and branch coverage | 90% | 100%, 100% | 100%, 99.5% |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | 93.3% / 95.0% (28 of 30, 19 of 20) |
| scan shift through every chain | pass | pass, 4 chains | pass, 8 chains of up to 2,102 flops through the partitions, routed netlists |
| four-state reset simulation, RTL and synthesized netlist | no output unknown | - | pass |

## Release 1.6

Release 1.6 mends the register access path between `hclk` and `core_clk`.
Since release 1.5 the core domain took a core reset up to 6 ns before the AHB
slave's copy of it showed, and cleared the read data register in between, so
a read that the slave then ended with OKAY returned 0 in place of the
register's value. The read data register is now kept through a core reset.
A review of that repair found two more faults of the same kind, which are
mended too: `hresetn` cleared the transfer registers while the register block
could still perform the request that the reset cut short, and with the read
data register now without reset a first write left `hrdata` unknown. The
tests, each seen to fail before its repair, are top bench runs `reset_read`
and `reset_write` and the four-state simulation's first write. The review
rows are A1 to A3 of `doc/design_review.rst`.

| level | `signoff run --record` | `signoff run --release` |
| --- | --- | --- |
| `link_port` | `SIGNOFF PASS link_port: 27 passed` | `SIGNOFF PASS link_port: 29 passed` |
| `link_bridge` | `SIGNOFF OPEN link_bridge (not signed off): 27 passed; open: electrical`, the link ports' `tool:` row | `SIGNOFF FAIL link_bridge (not signed off): 29 passed; failed: electrical`, the same `tool:` row, which the release bars do not let stay open |

Release 1.6 is rebuilt by

    git checkout 074cf9d
    make -k signoff NUM_THREADS=8

Commit 074cf9d builds the layouts of commit 409fd79, and the commits after it
change only `README.md`, `doc/`, `runs/`, `signoff/pending`, `tests/cases/`
and the four-state bench's idle window, with which `make four-state` passes
again on the release 1.6 netlists.

## Hand-off

Signed off: `link_port`, the partition, at every mode and corner. Not signed
off: `link_bridge`, the top, which is open on the link ports' `tool:` row
alone. Each open item stands on a row of `signoff/pending` with its figure and
cause:

| pending row | figure | reason |
| --- | --- | --- |
| `link_bridge*:electrical:port_buffers` | 272 ports meet a partition pin with no top-level buffer | `tool:` sign-off takes a hardened partition's pin for logic. Each of the 272 link, forwarded-clock and RX-reset ports is wired from the die edge to the partition pin 1.08 um below it, and each has its own port buffer inside the partition at that edge, which the partition's sign-off finds. The partition's sign-off and the top's LVS stand in. |
| `link_port_view_check_derate` | view-timed hold 6.6 to 13.1 ps better at FF than the derated partition (release 1.3c) | The tool's timing-model writer sets the 5% derate aside, so the views' check arcs lack it. Flat timing stands in, and `doc/integration.rst` gives the margin to keep. |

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

The per-lane skew table of all four instances (RX and TX, SS and FF) is
`runs/lane_skew_release_1.6.txt`, the idle power ratio
`runs/idle_power_release_1.6.txt` and the power breakdown
`runs/power_breakdown_release_1.6.txt`, copied from run release-1.6 by `make
release-tables`. `doc/integration.rst` holds the integration notes.

## Closed and open

Closed:
- Both levels from RTL to GDS by `make`, with floorplan, power grid, clock
  trees and ECO written per level (`flow/`), the partition signed off in every
  release, and every project script passing on the release 1.6 layouts.
- The targets of the table above, at both corners, on all four instances.
- Power: 190 word gates at the top and 26 in each partition bring full load
  from 42.268 mW (release 1.2) to 24.862 mW (estimate), with the idle ratio
  at 8.88%.
- The functional repairs of releases 1.5 and 1.6, each with a test that fails
  before it (`runs/release-1.5.rst`, `runs/release-1.6.rst`), and the review
  rows of `doc/design_review.rst`.
- The project's own checks, each seen to fail on a bad input: the scan plan
  and scan shift simulation, the four-state simulation of the RTL and the
  synthesized netlist, flat timing, the per-lane skew table, clock insertion
  and skew, the layout figures, the idle power ratio and the power breakdown.
- The two Murphi models (`make model`), whose rule variants each give the
  counterexample noted in `tests/cases/murphi/`.

Open:
- The top is not signed off: the link ports' `tool:` row, seen with
  signoff 1.6d in every release since 1.0. `signoff run --release` fails
  the top on it, since the release bars do not let it stay open.
- The partition views' check arcs lack the 5% derate (`signoff/pending`).
- Hold at FF is thin at the top: +1.2 ps in both modes, in sign-off and in
  flat timing.
- Skew across the hierarchy is 91.7 ps at SS against the 100 ps limit. It was
  73.8 ps in release 1.4 and 96.8 ps in release 1.5; the cause of the rise
  was not traced.
- The two branches that no bench reaches at the top, `else if (step)` in
  `phase_counter` and `else if (pop_clear)` in `release_list`, and three
  mutant survivors at the top: `haddr[4]` stuck at 1 in the slave's test of
  `word >= 8`, which changes no result; and the reset term of the partition's
  status offset gate and the owed-credit term of its TX gearbox gate, each
  stuck open, which change only power. `make check-gates` catches the last two
  (`tests/cases/bench/offset_gate_reset_term_high.patch`,
  `tests/cases/bench/gearbox_busy_owed_term_high.patch`); sign-off's
  pin-level runs cannot.
- The top bench cannot be compiled by Icarus Verilog 13, which rejects its
  FPGA link queues, so it runs in Verilator only and sees no unknown values.
  The four-state simulation covers the outputs after reset and a first write.
- Builds repeat only at the same thread count; every release run used 8.
- The partition and the top are off their planned sizes (20,000 and
  16,000 cells).
- The SRAMs have only a typical-corner model, so timing through them, the
  top's IR drop and every power figure that includes them are estimates.

## Earlier releases

Each release is rebuilt by `git checkout <commit>` and `make -k signoff
NUM_THREADS=8`, and its record in `runs/` gives its runs, figures and misses.

| release | commit | build run | record | change |
| --- | --- | --- | --- | --- |
| 1.0 | b44d15c | release-1.0 at 30f94ac | `runs/release-1.0.rst` | first signed-off partition; top open on the `tool:` row |
| 1.1 | 92b11d9 | release-1.1 at 129170a | `runs/eco-tx-reset.rst` | TX reset ECO on the release 1.0 partition database |
| 1.2 | 4afcfd8 | release-1.2c at 7459bf0 | `runs/release-1.2.rst` | TX reset fix in the RTL, clock plan of both levels |
| 1.3 | 9efaa18 | release-1.3c at 93aa726 | `runs/release-1.3.rst` | 190 word gates at the top, 34.682 mW |
| 1.4 | 01cb1c0 | release-1.4 at 01cb1c0 | `runs/release-1.4.rst` | 26 word gates in each partition, 24.549 mW; top failed shift-mode hold at FF |
| 1.5 | eb50ed8 | release-1.5 at 5678621 to eb50ed8 | `runs/release-1.5.rst` | three functional repairs and two from their review |

The RTL was frozen at commit ec34b7d (`runs/rtl-freeze.rst`). Each change
since has a reason from a report, a review row or a failing test, given in the
record of its release.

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
| `make four-state` | Icarus simulation of the RTL and the synthesized netlist from an all-X start, with one register write as the first transfer: no output unknown after reset |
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
mutants that survive the locked bench and tests of the repairs since (every
ratio bit, the address map and its error responses, the TX pattern phase after
a core reset that ends inside an RX reset, release slots, resets at random
phases, AHB reads that meet a core reset and writes that meet `hresetn`).
Sign-off counts it for coverage and mutants outside `--release` only, so the
release bars judge the locked bench alone.
