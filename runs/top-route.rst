Top to GDS
==========

The top was placed at a floorplan utilization of 0.49 (51.1% placed, die
181.44 x 186.30 um) with the routed partition's views, and taken through the
clock tree and routing three times. The first two attempts stopped in the
repair sessions, and their reports decided the changes below.

First attempt: the shift mode between the levels
------------------------------------------------

The tree of ``runs/top-clock-tree.rst`` balanced the partitions' ``core_clk``
pins against the top's registers, but not their ``scan_clk`` pins, which the
scan_clk port drove directly. In the shift mode the top's registers were
clocked at about 790 ps and the partitions' at about 300 ps. Hold repair of the
shift mode then took the skew as real on every path between the levels:

.. code-block:: none

   7_cts_shift_ff: [INFO RSZ-0032] Inserted 8986 hold buffers.
   8_global_route_repaired_ss: 0* | ... | -984.608 | ... | gen_source\[3\].u_queue\/entry_q\[99\]_reg/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (215, 89) usage=65516 limit=3300

The hold buffers on the ``up_flit`` paths cost the functional mode 984 ps of
setup, and the incremental global router stopped under the load. The fix
delays each partition's ``scan_clk`` pin to the top's registers in a session
of its own with the shift SDC (``flow/stages/cts_shift.tcl``,
``clock_balance_shift`` in ``flow/link_bridge/clock.tcl``): 19 to 25 BUFx4f
cells a partition, which brought the shift hold buffers from 8,986 to 2,155.

Second attempt: hclk against core_clk
-------------------------------------

.. code-block:: none

   Startpoint: u_ahb/address_q[9]_reg   Endpoint: u_registers/numerator_q[167]_reg   Path Group: path delay
        1    1.35   17.65   44.11  127.05 ^ hold11528/Y (BUFx2_ASAP7_75t_R)
        ... 30 hold buffers ...
                                -729.66   slack (VIOLATED)

The register handshake's crossing from hclk to core_clk keeps a 1 ns bound in
the functional mode. In the shift mode both trees carry scan_clk, and the hclk
tree was about 250 ps shorter than the core tree, whose root is delayed to
meet the partitions. Shift-mode hold repair filled the crossing's paths with
buffers. The hclk tree is now delayed to the core tree's mean (24 BUFx4f
cells), and the shift hold buffers fell to 353.

Two flow faults showed up in the same runs. The incremental global router
stopped again with GRT-0228, so repair after global routing runs on placement
parasitics and the detailed routing stage routes every net globally first.
Setup repair in the shift mode removed 26 buffers (``RSZ-0059 Removed 26
buffers``) and left 257 hold misses that hold repair could no longer mend, so
setup repair now runs with ``-skip_buffer_removal``.

Third attempt
-------------

The third attempt, at commit b1b5381 with setup repair keeping its buffers,
passed the clock tree and the repair sessions. The shift mode took 353 hold
buffers. On placement parasitics after global routing, the functional mode
still read -57.2 ps of setup and -25.0 ps of hold at SS, while the shift mode
met both (+57.7 ps and +9.7 ps). Global routing had no
overflow on any layer (22.7% of M2 to M7 in use), and the top placed at
55,314 cells, 53.2% of the core less the partitions.

.. code-block:: none

   8_global_route_repaired_ff:       wns 17.6 ps   worst slack min 10.01
   8_global_route_repaired_ss:       wns -57.2 ps  worst slack min -24.97
   8_global_route_repaired_shift_ff: wns 672.7 ps  worst slack min -11.62   Inserted 8 hold buffers
   8_global_route_repaired:          wns 57.7 ps   worst slack min 9.69     Inserted 1 hold buffers

Detailed routing then stopped in its first iteration at the SRAMs' pin edges:

.. code-block:: none

   Failed to find a path between pin u_rb3\/u_ram1\/u_macro/wmask_in[47] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_rb0\/u_ram0\/read_data\[24\] in worker of routeBox ( 15960 79800 ) ( 19950 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net9812 in worker of routeBox ( 15960 103740 ) ( 19950 107730 ).

Twenty such pins failed, all on the pin edges of SRAMs, in several pairs. Each
``fakeregfile_128x64`` has about 210 signal pins on one edge on M4, at about
0.16 um, and the two edges of a pair face each other across the 7.03 um
channel. That channel held 966 cells after repair, 105 of them hold buffers,
for 95 of its 236 um2, and the M5 straps of the SRAMs' own grid run over the
pin edges. Access from each pin is then left to short M4 stubs among the
channel's cells. The floorplan that follows (``sram_channel`` and
``sram_pin_keepout`` in ``flow/link_bridge/setup.tcl``) widens the in-pair
channels to 11.5 um, under the 12 um limit, and puts a placement blockage of
1.08 um along each pin edge, so that the hold buffers stand clear of the pins.
The SRAMs' own M5 straps over the pin edges are unchanged.

Fourth attempt
--------------

The widened floorplan (commit 4557b59) placed at 51.0%, built its tree with the
top's registers at 493.4 ps and the partitions at 238.2 + 252.7 ps, and routed
globally without overflow (20.7% of M2 to M7). After the repair sessions the
shift mode met setup and hold at SS (+12.2 ps, +19.8 ps), and the functional
mode read -18.6 ps of setup and -25.2 ps of hold at SS on placement parasitics
(-43.8 ps of setup on global-route parasitics). Detailed routing stopped again
in its first iteration, now with 8 pins in place of 20:

.. code-block:: none

   Failed to find a path between pin u_rb0\/u_ram0\/u_macro/wdata_in[39] and source aps:
   Failed to find a path between pin u_rb3\/u_ram0\/u_macro/rdata_out[36] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net9435 in worker of routeBox ( 15960 87780 ) ( 19950 91770 ).

All eight are on ``u_ram0`` of the two outer pairs (``u_rb0`` at the west end
of the band and ``u_rb3`` at the east end), the SRAMs placed mirrored (MY) with
their pin edges facing the channel; no upright SRAM fails any more. The
mirrored SRAMs of the inner pairs sit at the same offsets to the M3 and M5
tracks (origins 18 nm past a 36 nm and a 48 nm multiple) and route, so the
track grid alone does not explain it. The outer pairs stand next to the west
edge's bus and run-control logic and the east edge's scan ports, which the
placer packs around them. The cause has not been found yet.

With no routed top there is no final database or GDS, and every sign-off
check that reads them stops on the missing file. The top's own bench (21 of 21
items), coverage (100% of lines and branches) and design checks pass, and its
early sign-off passes in CI.

Figures taken on the repaired database before detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - how
   * - utilization outside the partitions
     - 53.18% (limit 54%)
     - ``make layout-figures TOP_DB=build/link_bridge/8_global_route_repaired.odb``
   * - channels
     - 6.05 um between partitions, 7.03 um in each SRAM pair (limit 12 um)
     - same run
   * - SLVT share of all cells of both levels
     - 0.5%, 542 of 106,374 (limit 35%)
     - same run
   * - idle standard-cell power over full load
     - 5.65% (limit 15%), estimate: the top with its clock tree and placement
       parasitics, the partitions routed and extracted
     - ``make idle-power IDLE_POWER_DB_link_bridge=build/link_bridge/8_global_route_repaired.odb IDLE_POWER_CLOCKS=propagated``
   * - mean register latency, top and partitions' registers (SS)
     - 500.9 ps, 240.4 + 252.7 ps (limit 600 ps from the top root)
     - ``7_cts_built`` log

The scan shift simulation of the same database with the routed partitions
(``make scan-sim LEVEL=link_bridge SCAN_DB=build/link_bridge/8_global_route_repaired.odb``)
passed all eight chains, 1,632 to 2,552 flops, in 858 s.

The idle window (halted, 66 flits pending) drew 2.37 mW of standard-cell power
against 41.87 mW in the load window, with the clock network at 1.49 mW and
14.64 mW of those.


Fifth attempt: the top routed
-----------------------------

The DRT-0255 failures came from the SRAMs' height, not from the channel. The
floorplan snapped each SRAM to the row grid (y = 76.41 um), which left every
M4 pin of every SRAM 6 nm off the M4 track grid; the router warned about all
of them:

.. code-block:: none

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_rb0\/u_ram0\/u_macro/rdata_out[0]

Which pins then failed depended on the cells and wires around them, so the
outer pairs' mirrored SRAMs failed and the inner pairs' did not. The fourth
attempt's database with the eight SRAMs moved up by 6 nm onto the tracks
passed the router's first iteration with no DRT-0255 (a trial run of the
detailed router, one iteration, on ``8_global_route_repaired.odb``). The
floorplan now places the SRAMs with ``place_macro``'s track snapping (y =
76.416 um), commit 3b5836b.

Two timing findings of the fourth attempt went into the same run:

- ``run_halt`` had been folded five AND gates deep into the cone of ``work``
  (-18.6 ps at SS to ``u_run_control/up_ready_q[2]``); the halt-independent
  terms are now kept as nets of their own (``rtl-freeze.rst``, commit
  422ad42).
- The top's buffers deliver core_clk's falling edge 10 to 15 ps after its
  rising edge at each partition pin (13.3 to 15.7 ps on the fourth attempt's
  database, placement parasitics, no derate). The partition launches its TX
  lanes on the rising edge and toggles tx_clk on the falling edge, so this
  moves the lanes off the centre of the tx_clk window. The tree now puts an
  AND gate, its other inputs tied high, ahead of each partition's branch
  buffer, chosen from four candidates for the falling-less-rising latency
  nearest a target (commit 2531862; ``flow/link_bridge/clock.tcl``).

The fifth attempt (commit 2531862) placed at 51.2%, built the tree with the
partition pins at 256 to 268 ps and falling-less-rising latencies of -0.9 to
-4.4 ps (target -4), the top's registers at 539.8 ps, and took 2,414 hold
buffers at FF. Global routing had no overflow (21.0% of M2 to M7), and
detailed routing finished clean in four iterations and 1,129 s on 12 threads:

.. code-block:: none

   iteration   0      1      2      3     4
   violations  15957  3300   2597   112   0

Its own extraction at SS read -39.8 ps of setup (TNS -967 ps, 92 endpoints,
mostly the run_control and release-buffer cones) and -11.3 ps of hold on the
TX lanes; at FF +9.5 ps of setup and -10.0 ps of hold from the partitions'
``scan_out`` pins to the top's lockup latches.

Sign-off on it (``signoff run signoff/link_bridge.toml --only`` the layout,
timing, power and crossing checks, without drc, lvs, mutants and equivalence)
found, beside the setup misses:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and fix
   * - slack, output_hold/func/SS
     - -11.3 ps on tx_data2[16]; 132 of 174 TX endpoints
     - sign-off times the top through the partitions' timing views (its own
       note: "timed by the project's Liberty views as given, not flat"). The
       arcs from core_clk to tx_data and to tx_clk each take the 5% derate,
       with no credit for the clock spine that they share inside, which
       leaves a TX window of about 7 ps at SS (setup +15.3 to +17.8 ps).
       The trim target moves from -4 ps to -17 ps, which centres the lanes
       in this timing; the partition's own margins (16 ps hold, 28 ps setup
       at SS) keep the flat timing inside the window
   * - slack, output_hold/shift
     - -5.2, -14.8, -20.0 ps at SS, TT, FF
     - the top's root mux passes scan_clk to each partition's core_clk pin,
       and the views carry that pin's arcs, although inside the partition
       test_mode selects the scan_clk pin. The shift SDC disables the
       core_clk arcs of the partitions (``set_disable_timing``, with its
       reason); the path through scan_clk then had +116 ps of hold
   * - slack, hold/func/FF and hold/shift/FF
     - -10.0 ps, partition ``scan_out`` to the top's lockup latches
     - once the delay chain ahead of the top's tree was in, the root mux
       drove two loads in place of three and the partition pins came 15 to
       20 ps earlier than balanced. Each branch is now delayed again to the
       top's registers less the partition's inner latency
   * - grid, pins
     - the trim gates' and tie cells' supply pins on no net
     - ``global_connect`` passes over dont_touch cells (ODB-0383); the final
       stage now releases them around it
   * - electrical, slew
     - 66 pins at up to 0.47 ns (limit 0.32), all on one net: a BUFx10 from
       placement with 98 loads
     - repair_design on the global routes before detailed routing
   * - clocks, slew at TT
     - 78 clock pins at up to 82.5 ps (limit 60)
     - all on the eight leaves that also drive an SRAM's two clock pins;
       those leaf buffers become BUFx16f
   * - power, ir
     - the workload failed on the final netlist from an all-zero start
     - Yosys had re-encoded the AHB slave's state register one-hot, and the
       all-zero code had no way out, reset included (``rtl-freeze.rst``);
       the register keeps its binary encoding
   * - structure, crossings
     - htrans[0] unread; resets into the partition pins unlisted
     - listed with their reasons in ``signoff/link_bridge.toml``
   * - electrical, port_buffers
     - 276 link ports meet a partition pin with no buffer between
     - open, see ``signoff/pending``: each of these pins has its own port
       buffer inside the partition, at the die edge, where the partition's
       own electrical check finds it

A sixth run with the new trim target and the partition re-balance was stopped
in its clock stage once the state-register fault was found, since that
change needs a new synthesis.

Seventh attempt: sign-off of the routed top
-------------------------------------------

The seventh run (commit ec7cc8d) rebuilt the top from synthesis with the
fixes above. Its tree put the partition pins at 298.8 to 312.0 ps and the
top's registers at 558.9 ps mean (SS, placement parasitics). Hold repair took
2,032 buffers at FF and 388 in the shift mode. Global routing had no overflow,
and repair_design on the global routes inserted 2 buffers and resized one
cell. Detailed routing finished clean in 1,291 s.

The ECO stage then ran on the routed database:

.. code-block:: none

   eco: u_port0_duty_trim TX hold/setup: AND4x2_ASAP7_75t_L -9.9/16.5, AND4x2_ASAP7_75t_R 2.4/2.5, AND4x2_ASAP7_75t_SL -16.0/22.7; keeps AND4x2_ASAP7_75t_R
   eco: u_port2_duty_trim TX hold/setup: AND4x2_ASAP7_75t_R -1.1/6.6, AND4x2_ASAP7_75t_L -13.6/20.5, AND4x2_ASAP7_75t_SL -20.2/26.3; keeps AND4x2_ASAP7_75t_R
   eco: round 1, 297 paths within 5.0 ps of setup, 1050 cells swapped, worst setup -7.4 ps
   eco: round 2, 74 paths within 5.0 ps of setup, 30 cells swapped, worst setup 0.1 ps
   eco: round 1, 2 paths missing hold, 0 swapped cells taken back, worst hold -2.0 ps

An earlier try of the ECO stage had extracted parasitics in the session that
saved the database. extract_parasitics drops the router's patches, and the
partition rebuilt with it failed 8,736 M2 minimum-area markers, 905 M3 corner
spacings and LVS on four wires. The stage now extracts once in a session of
its own and reads the SPEF file in each swap session.

``signoff run signoff/link_bridge.toml --record`` on it
(``runs/signoff.csv``): SIGNOFF FAIL. Passed: lock, size, design, bench,
coverage, mutants (27 of 30 and 18 of 20), DRC
(73 of 361 windows, 30,319 markers in 16 rules that stock blocks break too),
LVS, IR drop, power, gate-level simulation, placement, grid, routing, macros,
parasitics, corners, SDC, constrained and exceptions, once the rows written
for the unrouted top were taken out of ``signoff/pending``. Still failing:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup met in the functional mode at SS, TT and FF; TX output hold
       -3.4 ps at SS (28 of 174 endpoints), hold -2.0 ps at FF (u_port2's
       up_flit to the input queue, 2 endpoints), shift setup -0.76 ps
       (scan_en to u_port2), shift hold -6.9, -1.6, -3.1 ps at SS, TT, FF
       (scan_in ports, 2 endpoints)
   * - electrical
     - one scan input at 0.324 ns of slew (limit 0.32); the 276 link ports
       with no top-level buffer (a ``tool:`` row in ``signoff/pending``)
   * - clocks
     - one clock pin at 61.0 ps at TT (limit 60)
   * - crossings
     - scan chain 5 ends on u_request_sync's first stage
   * - equiv, rtl
     - the partitions' scan inputs, rewired through lockup latches; with
       them held at 0 (``[[inserted]]``), both pass on this layout
   * - levels
     - the partition's own run predates its rebuilt GDS

The project's own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-sim LEVEL=link_bridge``
     - pass: 8 chains flushed through the routed netlists, 842 s
   * - ``make lane-skew``
     - pass at SS and FF for all four instances: RX clock and data within
       40.6 ps (frame lane of u_port0, SS), TX within 14.4 ps of the midpoint
   * - ``make layout-figures``
     - pass: 53.51% outside the partitions, channels 6.05 and 11.46 um, SLVT
       1.0% of 106,412 cells, M7 the highest layer
   * - ``make clock-report``
     - each partition passes (core_clk 298.5 ps and 56.8 ps of skew, rx_clk
       308.5 ps, tx_clk 375.0 ps, SS); the top fails: core_clk insertion
       706.2 ps from the top pin (limit 600) and 164.4 ps of skew across the
       hierarchy at SS, 104.8 ps at FF (limit 100)
   * - ``make idle-power``
     - pass: idle standard-cell power 2.436 mW over 42.454 mW in the load
       window, 5.74% (limit 15%), routed netlists of both levels with
       extracted parasitics; the clock network is 1.552 and 14.992 mW of it
   * - ``make flat-timing``
     - fails: functional SS setup -55.5 ps from the top's lockup latches to
       the partitions' scan inputs, FF hold -11.2 ps from u_port2's up_flit
       registers to the input queue (66 endpoints); shift SS setup -77.3 ps
       from scan_en to u_port2's lane flops, shift FF hold -13.8 ps; the TX
       lanes pass with 22.6 ps of hold and 18.0 ps of setup at SS

The flat hold miss into the input queue and the clock report's skew have one
cause: the top's tree spreads its own registers from about 560 to 706 ps while
the partitions' registers sit near 600 ps, and the views hide most of it from
the flow's repair sessions and from sign-off.

Eighth attempt
--------------

The eighth run (commit 912c290) added the chain split that keeps each
synchronizer's stages together, 20 ps of hold margin in the repair sessions in
place of 10, and 20% of slew margin in the repair before detailed routing.
The tree came out as in the seventh run. The hold margin took 6,271 hold
buffers at FF in place of 2,032, and the top placed at 55.3% outside the
partitions, over its 54% limit. Detailed routing finished clean in 1,412 s.
The ECO chose the R flavour for all four trims again (TX hold/setup at SS
+2.7/+2.2, +4.7/-0.1, -1.3/+6.8 and +4.0/+0.9 ps through the views) and
swapped 1,170 cells for setup.

``signoff run signoff/link_bridge.toml --record`` (``runs/signoff.csv``):
SIGNOFF FAIL, 24 checks passed, among them crossings, clocks, LVS, DRC, IR
drop, power, equivalence, gate-level simulation and mutants. Hold is met
everywhere but at the TX pins. Failing:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - TX output hold -3.2 ps at SS (27 of 174 endpoints); setup -2.7 ps at SS
       from the top's lockup latch to u_port2/scan_in[0], which the view
       times in the functional mode; shift setup -10.9 ps from scan_en to
       u_port2/scan_en
   * - electrical
     - two pins at 0.3247 ns of slew on the net of one SDFHx1 with six loads;
       the 276 link ports without a top-level buffer (``tool:`` row)

With ``signoff/pending`` rewritten for this run, slack and electrical stand
open under their rows and no row is left without a failure under it
(``signoff run signoff/link_bridge.toml --only lock,slack,electrical``).

The project's own scripts on the same layout: scan shift through the 8 chains
passes (996 s); the idle power ratio passes, 2.442 of 42.635 mW, 5.73% (limit
15%); the lane table passes at SS and FF for all four instances
(RX within 40.6 ps, TX within 18.8 ps of the midpoint at SS); the layout
figures fail on utilization, 55.31% (limit 54%), with 0.9% SLVT of 110,847
cells; the clock report fails at the top, with core_clk insertion 714.7 ps
from the top pin at SS and 172.0 ps (SS) and 108.5 ps (FF) of skew across the
hierarchy; flat timing fails on setup from the top's lockup latches into the
partitions' scan inputs (-62.3 ps at SS) and from scan_en into u_port2's lane
flops (-92.1 ps, shift), and on one hold endpoint at -0.6 ps (FF), while the
TX lanes have 22.8 ps of hold and 18.2 ps of setup at SS.

Open from here: the top's tree across the hierarchy (the lockup latches,
which close on the falling edge, are the latest clock pins and the partitions'
registers the earliest), the scan_en tree into the partitions, the lockup
latches' paths into the partitions' scan inputs in the functional mode, a
hold margin that clears the misses without the 4,000 extra buffers, and the
TX window through the views.

Ninth attempt
-------------

The eighth run's flat clock report put the latest clock pins on the top's
lockup latches and the earliest on the partitions' registers:

.. code-block:: none

   top registers     6452 pins   593.9 to 649.4 ps, mean 626.5
   u_port0..3         910 each   542.7 to 621.4 ps, means 571.7 to 604.1
   lockup latches      16 pins   665.1 to 714.7 ps (falling edge)

Three causes showed in the paths. The partition branches reached the pins at
299 to 333 ps, since the duty trims were chosen after a first balance and
each branch was padded twice. The routed top tree came out 67 ps later than
its placement estimate (558.9 ps), against about 20 ps for the partition
trunks. And ASAP7's buffers pass the falling edge 2 to 3 ps later than the
rising one (``report_dcalc``: BUFx4f 18.2 and 20.3 ps, BUFx16f 19.0 and 21.7
ps at SS), which over the 25 buffers of the delay chain and the tree put the
falling-edge lockup latches 40 to 90 ps after the registers. The lockups into
the partitions also sat midway between two partitions and drove about 100 um
of wire into the next scan input within half a period (-62.3 ps flat), and
``scan_en`` reached the lane flops through chains of about 30 buffers that
the slew repair had strung, 1.9 ns at SS (-92.1 ps flat in the shift mode).

The ninth run (commit 1ce884c) made the partition trunk, root and branch
buffers SLVT, chose the trims before a single balance, balanced the top's
registers 30 ps ahead of the partitions' estimate, re-tapped each group of
lockup latches up its buffer chain to the top registers' mean, placed each
partition lockup beside the scan input that it drives, and built ``scan_en``
as a tree by location (584 buffers). Its tree step reported:

.. code-block:: none

   clock: partition pins at 259.8 ps, partition trees 252.4 ps, top registers at 478.5 ps
   clock: 4 lockup latches on net9619, falling edge at 585.4 ps, 478.1 ps after the tap on delaynet_8_core_clk
   clock: 4 lockup latches on net9620, falling edge at 569.4 ps, 458.8 ps after the tap on delaynet_7_core_clk

It also raised the shift mode's hold margin to 20 ps and lowered the
functional one to 10. That was wrong: the scan chains' own paths are timed in
both modes, and the shift session put 5,042 hold buffers on them (1,642 in the
functional session), so the top placed at 54.79% outside the partitions.

Routed, the flat clock report passes insertion and misses skew:

.. code-block:: none

   top registers     507.5 to 570.3 ps, mean 547.2
   u_port0..3        502.0 to 574.1 ps, means 533.9 to 547.8
   lockup latches    461.4 to 516.4 ps (falling edge)

   link_bridge core_clk insertion from the top pin   SS   574.1   600  pass
   link_bridge core_clk skew across the hierarchy    SS   112.8   100  FAIL
   link_bridge core_clk skew across the hierarchy    FF    88.6   100  pass

The lockups are now the earliest pins: their taps sit higher in the tree and
gained only 3 to 37 ps from routing against the registers' 69. Flat timing
passes in both modes at SS and FF (setup +6.2 ps core_clk, the scan_en paths
into the lane flops +640 ps, hold +0.2 ps at FF), once a latch's zero slack
at its D pin counts as met, which the script had counted as failing. In
sign-off's timing the lockup and scan_en setup items and the slew item pass,
and the TX output hold fails by 9.6 ps at u_port2 (50 of 174 endpoints),
where the ECO stage had read +2.2 ps of margin. Sign-off's extraction sets the
platform's via resistances on the cut layers, which the flow's extraction had
left at zero. With them set, an STA session on the same layout reads the TX
hold at u_port2 as -9.622 ps, equal to sign-off's figure.

Tenth attempt
-------------

The tenth run (commit 4ee05ac, with the extraction of commit 3c88166 in its
ECO and final stages) put the hold margin back to 10 ps in both modes and gave
the scan inputs' paths 10 ps more, as an earlier minimum input delay in the
repair sessions alone. Hold repair took 1,642 buffers at FF and 708 in the
shift mode, and the top placed at 53.03% outside the partitions. Detailed
routing finished clean in 1,848 s.

``signoff run signoff/link_bridge.toml`` on it (not recorded) passed DRC, LVS,
IR drop, power, crossings, clocks, equivalence, gate-level simulation,
mutants and every slack item but two: the TX output hold at u_port2, -9.7 ps
(53 of 174 endpoints), and one scan path at FF, -2.4 ps, from
``u_rb1/gen_list[4].u_list/head_q[7]_reg`` to the SI pin of
``u_run_control/core_run_q[1]_reg``, which has no cell between the two
registers to step slower. The clock report read 577.5 ps of insertion and
115.0 ps of skew across the hierarchy at SS, as the ninth run did.

Two faults in the ECO stage showed on this layout. After a swap the timer
updated arrivals incrementally but kept the generated clocks' source latency,
so every TX path, captured by ``tx_clk``, read 5 to 6 ps off per swap on its
clock branch:

.. code-block:: none

   swaptest: R -9.622136 15.985046                     (hold and setup, u_port2, ps)
   swaptest: after swap to L -14.936996 21.755598
   swaptest: after arrivals_invalid -8.440638 14.789003
   swaptest before-spef: L -8.440638 14.789003          (swap made before reading the SPEF)

The stage now invalidates arrivals in full after each swap on a clock branch
and after each round (commit 807496e). And the trim chosen at the tree step
for u_port2, an AND3x2, had no flavour that reached its window on the routed
layout, so every trim is now an AND4x2 in its L flavour (commit 3bc4701),
which leaves the ECO 6.6 ps more trim with R and 2.4 ps less with SL. The hold
sessions may also step the launching register of a path that still misses
hold (commit 390de24); on this layout that took the -2.4 ps scan path to
+1.8 ps.

Eleventh attempt
----------------

The eleventh run restarted from the tenth's placement with the lockup taps
aimed 40 ps after the top registers' estimate (commit 8b93089), and took the
ECO stage of commit 390de24 for its final step. The taps now landed at 503 to
523 ps (estimate), and the routed clock report passes:

.. code-block:: none

   link_bridge core_clk insertion from the top pin          SS        562.4    600  pass
   link_bridge core_clk skew across the hierarchy           SS         65.9    100  pass
   link_bridge core_clk skew across the hierarchy           FF         77.7    100  pass

With arrivals invalidated after each swap, the ECO's TX figures agree with
sign-off's to 0.1 ps: the stage read -5.7 ps at u_port2 after its fine
steps, and sign-off read -5.69 ps (32 of 174 endpoints). The other three ports
ended at +1.5 to +2.7 ps, and the FF scan path of the tenth run was mended by
stepping its launching register. u_port2's trim was still the AND3x2 of the
tree step, whose R flavour was the farthest it could go.

Twelfth attempt
---------------

The twelfth run (commit 390de24) is the eleventh with every trim an AND4x2 in
its L flavour. Stages 1 to 6 are the tenth run's, whose inputs hash equal at
this commit, so make starts at the clock tree. Those stages ran with
``NUM_THREADS=8`` and the clock tree onwards with ``NUM_THREADS=7``; placement
and routing need not repeat exactly at another count. The ECO stage read:

.. code-block:: none

   eco: u_port2_duty_trim TX hold/setup: AND4x2_ASAP7_75t_L -5.2/11.3, AND4x2_ASAP7_75t_R 0.6/4.9, AND4x2_ASAP7_75t_SL -6.5/12.8; keeps AND4x2_ASAP7_75t_R
   eco: u_port2_clock_delay_19630 now BUFx4f_ASAP7_75t_SL, TX margin 2.3 ps
   eco: round 3, 42 paths within 5.0 ps of setup, 0 cells swapped, worst setup 3.1 ps, worst hold 1.5 ps

Detailed routing finished clean in 1,969 s, with no global-route overflow.
Hold repair took 1,483 buffers at FF and 672 in the shift mode, and the ECO
swapped 1,052 cells for setup.

``signoff run signoff/link_bridge.toml --record`` (recorded then in
``runs/signoff.csv``, which now holds the figures of the ``make -k signoff``
run at commit 525486d in ``runs/make-signoff.rst``): every slack item passes
in both modes at SS, TT and FF (setup +3.0 ps at SS, hold +0.6 ps at FF into ``u_run_control/up_ready_q[1]_reg``, the TX lanes
through the partitions' views included), as do DRC, LVS, IR drop, power,
crossings, clocks, equivalence, gate-level simulation, mutants (28 of 30, 18
of 20) and levels. The one failing item is the ``tool:`` row for the 276 link
ports, which signoff 1.6d still reports. With ``signoff/pending`` cut down to
that row, a second whole run gave:

.. code-block:: none

   SIGNOFF OPEN link_bridge (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clock-report``
     - pass: core_clk insertion 562.4 ps SS and 354.9 ps FF from the top pin,
       skew across the hierarchy 62.2 ps SS and 82.3 ps FF; each partition
       under 300 ps from its pin with under 58 ps of skew
   * - ``make flat-timing``
     - pass in both modes at SS and FF: setup +5.7 ps (core_clk, SS), hold
       +0.2 ps (core_clk and scan_clk, FF), TX lanes +14.4 ps of setup and
       +27.4 ps of hold at SS
   * - ``make lane-skew``
     - pass at SS and FF for all four instances: RX clock and data within
       40.6 ps (u_port1's frame lane, SS), capture-clock spread 45.2 ps, TX
       within 14.3 ps of the midpoint
   * - ``make layout-figures``
     - pass: 52.95% outside the partitions, channels 6.05 and 11.46 um, SLVT
       1.1% of 106,160 cells
   * - ``make idle-power``
     - pass: 2.466 of 42.583 mW, 5.79% (limit 15%)
   * - ``make four-state``
     - pass on RTL and the synthesized netlist, 0 of 16 outputs unknown
   * - ``make scan-sim LEVEL=link_bridge``
     - pass: 8 chains of 1,630 to 2,552 flops through the routed netlists of
       both levels, 1,194 s. Its chain plan is the report of the global
       placement, which this run took from the tenth run's identical stage

