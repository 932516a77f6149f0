Release 1.3
===========

Release 1.3 recovers full-load power without changing the function. The
top's registers that load one word in many cycles sit behind word-level clock
gates, the top's clock stage balances the gated branches, and the chains and
the shift-mode balance follow them. The partition's RTL and flow results are
those of release 1.2, and the bench in ``tb/`` is held fixed at its release
1.2 content.

Where the power was
-------------------

``make power-breakdown`` (``scripts/power_breakdown.tcl``) splits the
full-load window of ``make idle-power`` by level, unit and group. On run
release-1.2c (``runs/power_breakdown_release_1.2.txt``):

.. code-block:: none

   level        cells  clock_mW registers_mW hold_mux_mW hold_buf_mW   data_mW leakage_mW  total_mW
   top          55676     7.300        8.623       0.027       0.364     4.611      0.048    20.974
   u_port0      12542     1.893        2.344       0.019       0.014     1.028      0.014     5.312

The clock network and the registers' own power are 32.9 of the 42.3 mW. The
hold muxes draw 0.1 mW, since they switch only when a word loads: what a
rarely loaded register costs is its clock pin and its share of the leaf
wires and buffers, which take an edge in every cycle. The top's largest
units were the release lists (2.96 mW of register power, 2,469 registers),
the free maps (1.89 mW), the release buffers' pipeline registers (1.87 mW),
the input queues (0.79 mW), the ratio registers (0.51 mW) and the phase
counters (0.37 mW). In the partition the TX queue (3.02 mW over four copies)
and the RX FIFO (2.71 mW) lead.

The first build gated the top's units alone. Each change and its expected
saving, counted from its register power and about 0.8 uW of leaf clock power
a register, less the gates' own clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Change
     - Registers
     - Expected (mW)
     - Basis
   * - a gate per release list
     - 2,376
     - 4.5
     - an append or pop every 22 cycles a list at full load
   * - a gate per group of 16 free-map entries
     - 1,024
     - 2.0
     - a take and a free every 4 cycles over 8 groups
   * - append, write and output registers of each release buffer
     - 844
     - 1.0
     - one load every 2 cycles
   * - ratio registers
     - 352
     - 0.7
     - AHB writes only
   * - phase counters
     - 286
     - 0.5
     - one tick step in many cycles
   * - input queue entry 1
     - 252
     - 0.3
     - a push behind a valid head
   * - the 190 gates' own clock pins
     -
     - -0.8
     - about 4 uW a gate

That is about 8 mW, 19% of release 1.2's 42.3 mW, against the target of 15%
(at most 35.93 mW), so the partition, whose TX window and lane table are
closed on its present tree, stays as it is. The gates, their enables and
their place in the clock plan are in ``doc/spec.rst`` (Word-level clock
gates). The review of that plan found two serious faults and two minor ones
(``doc/design_review.rst``, W1 to W4): the input queue's gate took the
partition's ``up_valid`` and broke the boundary budget, so its entry 1 is now
clocked on ``up_ready`` with a valid head and its entry 0 stays ungated, and
the SRAM clock pins could have joined a word gate's leaf.

Trial builds
------------

Trial 1, the top of commit ca296d7 with the input queue's first gates, from
the release 1.2 partition, through routing with the release 1.2 clock stage
(8 threads). Its power is what the plan expected:

.. code-block:: none

   load      1725.5    6325.5    34.163   12.880    5.305    5.317    5.334    5.327    12.631   37.0%   44.160    100.00%
   idle      6858.5    8858.5     2.176    0.772    0.350    0.353    0.351    0.351     1.265   58.1%    1.031    100.00%
   idle over load, standard cells: 6.37% (limit 15.0%)

The clock tree was not. The builder hangs each gate's clock pin on the tree
like a register, so the gate and its own two-level tree came on top: on
placement parasitics the registers behind word gates lay 16 ps after the
tree's own registers on average at SS, and the top's registers spread over 82
ps against release 1.2's 49. Routed:

.. code-block:: none

   link_bridge core_clk skew across the hierarchy           SS         95.5    100  pass
   link_bridge earliest register clock pin                  SS        413.8         u_port3/u_tx_lane[32]/launch_q_reg/CLK
   link_bridge latest register clock pin                    SS        509.3         scan_lockup_2_0/CLK
   fail output_hold/shift/FF: -0.005788 ns (at least 0), u_port2/tx_data[16] to tx_data2[16]; 36 of 178 endpoints miss
   fail slew/func/TT: 70.31 ps (at most 60), gen_domain[1].u_phase/advance_q_reg/CLK; 1 of 6566 pins over
   fail port_buffers: 273 ports meet logic with no buffer or pad between

The FF hold repair at the clock stage added 3,907 buffers against release
1.2's 1,515. Each failure had its own cause:

- The slew: the SRAM ``u_rb1/u_ram1`` had joined a net of the tree's upper
  levels that also drove one register 32 um away. The SRAMs now join only
  nets that drive no buffer or gate.
- The 273rd port: the word gates' test enables stayed on the ``scan_en``
  port's net, which ``buffer_ports`` then left without a port buffer. They now
  join the ``scan_en`` tree like the flops' enables.
- The shift-mode hold of the TX outputs at FF, -5.8 ps with the 20 ps lead
  of release 1.2, which gave +6.2 ps in run release-1.2c: the lead's error
  moves by more than 10 ps from one tree to the next. The ECO stage now steps
  each partition's ``scan_clk`` chain one flavour at a time on the extracted
  layout. Run on trial 1's routed database:

  .. code-block:: none

     eco: u_port2 scan_clk chain, hold out -5.3 and in 51.8 ps before, 8.3 and 36.1 ps after
     eco: u_port3 scan_clk chain, hold out -3.8 and in 54.0 ps before, 8.1 and 40.2 ps after

- The skew and the hold buffers. Trial 2 tapped each late gate one buffer
  higher in the tree at a time: the word-gated registers came out later
  still (up to 67.7 ps after the tree's own, 514 ps at SS), since each tap
  then drove a long wire to its gate, and the FF repair added 5,174 hold
  buffers. Trial 3 delayed the tree's own leaves and the early gates to the
  mean of the word-gated registers instead, which brought the gates to
  within -8.0 to +30.5 ps, but the FF repair still added 3,990. Its hold
  buffers sat on the scan inputs (``SI``) of the word-gated flops, four to
  five times as many on the lists' flops as in release 1.2: the chains, stitched by
  location, hopped from one gate's flops to another's at every few flops.
  The chains now keep each gate's flops together.

Release run
-----------

``make -k signoff`` at 2b6e570 from a clean clone, 8 threads, 125
minutes. The partition rebuilt byte for byte as in release 1.2 (its clock
stage and final databases equal run release-1.2c's), and its sign-off and
figures are release 1.2's. A second build of the top from the same commit,
with the partition of run release-1.2c, gave the same final database as the
run; the failing paths of flat timing below were named on it by
``scripts/flat_timing.tcl`` of commit c16b440, which prints them.

.. code-block:: none

   clock: 6437 registers behind the core gate, 5106 of them behind 190 word gates
   clock: gated tree's own registers from 377.2 to 396.8 ps, against 393.6 ps behind 190 word gates, after 140 leaf and 47 gate delay buffers; word gates -7.2 to +22.3 ps off
   [INFO RSZ-0032] Inserted 1763 hold buffers.
   eco: u_port2 scan_clk chain, hold out -2.9 and in 44.9 ps before, 9.0 and 31.1 ps after

The FF hold repair of the clock stage added 1,763 buffers (3,990 in trial 3,
1,515 in release 1.2).

.. code-block:: none

   SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   FAIL  clocks       11 of 13 items passed, 454 s
           fail slew/func/TT: 70.1 ps (at most 60), u_rb1/pop_head_q[7]_reg/CLK; 2 of 6566 pins over
           fail slew/shift/TT: 70.1 ps (at most 60), u_rb1/pop_head_q[7]_reg/CLK; 2 of 6566 pins over
   SIGNOFF FAIL link_bridge (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The power target is met with 1.3 mW to spare:

.. code-block:: none

   window  start_ns    end_ns  cells_mW   top_mW port0_mW port1_mW port2_mW port3_mW  clock_mW   clock  sram_mW  annotated
   load      1725.5    6325.5    34.610   13.331    5.306    5.315    5.329    5.330    13.007   37.6%   44.160    100.00%
   idle      6858.5    8858.5     2.143    0.741    0.349    0.352    0.351    0.350     1.234   57.6%    1.031    100.00%
   idle over load, standard cells: 6.19% (limit 15.0%)

and ``runs/power_breakdown_release_1.3.txt`` splits it. At the top the
registers' own power fell from 8.62 to 3.37 mW and the clock network's from
7.30 to 5.36 mW, the other data path fell from 4.61 to 4.04 mW, and the hold
buffers rose from 0.36 to 0.46 mW. By unit, the release lists went from 3.96
to 1.32 mW, the free maps from 2.16 to 0.96, the release buffers' own
registers from 4.32 to 3.40, the input queues from 1.38 to 1.06, the ratio
registers from 0.52 to 0.07 and the phase counters from 0.44 to 0.10. The
saving is 7.66 mW, against the 8 mW expected; the input queues, whose entry 0
stays on the root gate's tree after review row W1, gave the least of their
share.

Three things are open at the top:

- ``clocks``: ``u_rb1/pop_head_q[7]_reg/CLK`` and one more pin at 70.1 ps of
  slew at TT (limit 60). They lie on ``clknet_leaf_96_core_gated_regs``, whose
  BUFx16f stands at the north end of the SRAM ``u_rb1/u_ram1`` and drives the
  SRAM's two clock pins and four registers, ``pop_head_q[7]`` on the SRAM's
  west side. With most registers behind word gates the gated tree's own
  leaves lie sparse and wide, and the SRAM, which the clock stage joins to
  the nearest of them, loads it on top. Commit 63e8502 gives each SRAM a
  BUFx16f of its own beside its clock pins, fed from the net above that
  leaf. A build from this run's placement with it, at 8 threads:

  .. code-block:: none

     PASS  clocks       13 of 13 items passed, 378 s
     FAIL  slack        41 of 42 items passed, 114 s
             fail hold/shift/FF: -0.000676 ns (at least 0), run_tick to u_run_control/tick_q_reg/D; 1 of 21573 endpoints miss

  The new miss lies on a port's path in the shift mode, 0.7 ps short at FF.
  Neither has been through a clean ``make -k signoff``.
- Flat timing in the shift mode: hold -3.6 ps at SS on 11 endpoints, the
  worst ``u_rb3/out_flit_q[31]`` into ``u_port3``'s ``dn_flit``, and -1.4 ps at
  FF on one endpoint (``hwdata[26]`` into ``u_ahb/write_data_q[26]``, a path of the top alone that
  sign-off, at +1.0 ps or more for every shift-mode hold at FF, passes). Through the partitions' views sign-off
  passes every shift-mode path at SS (its worst hold there, +8.4 ps, lies
  elsewhere): flat timing charges the partitions' own trees the derate, and
  reads hold 4 to 6 ps lower across the boundary. The ECO's chain
  steps, which took the TX outputs' shift-mode hold at FF from -2.9 to +9.0
  ps on ``u_port2``, cost the paths into that partition about 14 ps at FF,
  more at SS, so the shift-mode window between the levels is narrow on both
  sides.
- The skew across the hierarchy, 94.6 ps at SS against the 85 ps target
  (limit 100): the earliest clock pin is ``u_port2``'s TX launch spine (414.4
  ps, as in release 1.2), the latest ``gen_domain[6].u_phase/accumulator_q[15]``
  (509.1 ps), behind a word gate whose registers the balance left 22 ps after
  the gated tree's own. The balance only delays early branches, and tapping
  late gates higher (trial 2) made them later. A word gate whose registers
  come late needs a shallower branch of its own (a stronger gate driving its
  registers directly, or its tree built with the gate's delay counted), which
  is not yet designed.

Second round
------------

Three items stood open after run release-1.3: the clock slew, mended in the
flow by commit 63e8502 but not yet built clean, the shift-mode hold miss of
0.7 ps that the build with it showed at FF, and the top's utilization, 0.02
points over its outline step. Each build below was judged by sign-off's
``slack`` and ``clocks`` and by ``make flat-timing`` in the shift mode, each
at 8 threads, unless the row says otherwise.

The shift-mode miss at FF lies on ``run_tick`` into
``u_run_control/tick_q_reg``, on the branch of the free registers. The last
repair session read that path at +29.6 ps, the routed extraction at +6.4 ps
and sign-off at -0.7 ps. From placement to extraction the ports' reference
register came 37 ps earlier and ``tick_q_reg`` only 14 ps earlier, so the
branch lay 23 ps further behind the mean once routed. Commit a410eaa raised
the repair sessions' hold uncertainty on that branch from 23 to 40 ps, and
took the top's band one step up (``floorplan_utilization`` 0.509) for the
utilization.

Trial A, commit a410eaa with the band of run release-1.3, from that run's
placement (the fallback if the band step failed):

.. code-block:: none

   eco: u_port2 scan_clk chain, hold out -8.4 and in 42.1 ps before, 8.0 and 23.1 ps after
   PASS  ... hold/shift/FF +1.9 ps (run_tick no longer among the worst)
   FAIL  slack   hold/shift/SS: -0.000519 ns, u_rb2/out_flit_q[47]_reg/QN to u_port2/dn_flit[47]; 4 of 21573 endpoints miss
   flat timing, shift SS: hold -21.6 ps on 100 endpoints (u_rb2/out_flit_q[47] into u_port2); shift FF: -1.3 ps on 3

The hold miss at FF was gone, and ``clocks`` passed (the slew row then had
nothing under it). The ECO's chain steps, which brought ``u_port2``'s TX
outputs from -8.4 to +8.0 ps at FF, took 19 ps from the paths into that
partition at FF and about three times as much at SS.

Run release-1.3a, ``make -k signoff`` at a410eaa from a clean clone: the
band of 98.28 um gave a die of 177.12 x 184.68 um, 32,711 um2, over the
die-area goal of 32,650 um2, and sign-off's ``goals`` failed on it. The
band of 97.74 um is the largest step within that goal. Its ``electrical``
check also failed on slew: 63 pins over 320 ps at FF, the worst 362.8 ps, all
on one placement buffer (``place6970``, BUFx10) that drove 93 loads. The run
was stopped after the top's sign-off; the utilization it measured was 54.08%.

Why the paths into the partitions lose most at SS: flat timing of run
release-1.3 from ``u_rb3/out_flit_q[31]_reg`` to ``u_port3``'s
``dn_flit_q[31]_reg`` put the capture clock 141.9 ps after the launch clock
at SS and 41.2 ps after it at FF, while the data path took 142.7 and 71.6 ps.
The launch clock crosses the top's tree, whose trunk is SLVT, and takes 1.6
times as long at SS as at FF. The capture clock crosses the partition's
``scan_clk`` delay chain, 15 to 21 BUFx4f in LVT (about 1.8 times), and the
partition's own tree (2.1 times). The chain, set at SS, thus left the
partitions late at SS and early at FF, and every ECO step that helped the TX
outputs at FF cost the paths into the partition about three times as much at
SS. A BUFx12f in SLVT takes 1.68 times as long at SS as at FF, against 1.96
for BUFx4f in LVT and 2.18 in RVT (a chain of six stages into 3 fF, each corner's
Liberty). On placement parasitics a chain of BUFx12f in SLVT with a lead of 60
ps in place of 20 came to about the same place at FF (5 ps later on average)
and 45 ps earlier at SS than the LVT chain.

Trial B, that chain (commit d720c33's flow) on run release-1.3's placement
and clock tree:

.. code-block:: none

   eco: u_port0 scan_clk chain, hold out 15.1 and in 41.7 ps before, 15.1 and 41.7 ps after
   eco: u_port3 scan_clk chain, hold out 28.5 and in 12.2 ps before, 28.5 and 12.2 ps after
   PASS  slack        42 of 42 items passed
   flat timing, shift SS: hold +7.3 ps, the paths into the partitions +41.5 ps; shift FF: hold +2.0 ps (u_rb3/out_flit_q[44] into u_port3)
   link_bridge utilization, cells, taps, SRAMs over core less partitions    54.26% 54.0+-0.29  pass

Sign-off's worst top slack was +6.0 ps of setup (SS) and +2.1 ps of hold
(FF); the TX outputs kept +49.2 ps of shift-mode hold at SS and +18.9 at FF.
The shift FF repair of the clock stage added 1,028 hold buffers (1,138 in
trial A), and the top's utilization came within its step. The ECO stepped no
chain. The paths into ``u_port3`` at FF keep the least: +12.2 ps through the
view and +2.0 ps flat. Flat timing charges the partition's own tree and input
paths the 5% derate, which the view's hold arcs do not carry: at SS that was
21 ps on ``dn_flit_q[31]`` in run release-1.3 (view +17.4 ps on the project's
extraction, flat -3.6 ps), of which the derate on the partition's 251 ps of
clock tree and 71 ps of input path makes about 16.

Run release-1.3b, ``make -k signoff`` at 2c35184 from a clean clone (the
chains of trial B, the band of run release-1.3), repeated trial B's top
byte for byte and passed every check but one: ``electrical`` found 320.1 ps
of slew at FF on ``_81880_/C`` (limit 320), on ``net6550``, a BUFx10 placement
buffer in SLVT with 59 loads. The same net read 306.5 ps in run release-1.3
with other wires. An input pin's capacitance is lowest in R (OA211x2 pin C
at FF: R 0.447, L 0.468, SL 0.487 fF), so commit 93aa726 has the ECO's FF
sessions step the loads of a net whose slew lies within 3 ps of the limit one
flavour slower, where their output kept 20 ps of setup slack at SS in the
setup session:

.. code-block:: none

   eco: net6550 slew 320.1 ps before, 319.8 ps after, 4 of 4 eligible loads stepped

Release build
~~~~~~~~~~~~~

Run release-1.3c, ``make -k signoff`` at 93aa726 from a clean clone, 8
threads, exit 0. The partition rebuilt as in release 1.2; the top's
databases up to routing equal run release-1.3b's.

.. code-block:: none

   SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN link_bridge (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: func SS passes / shift SS passes / func FF passes / shift FF passes
   link_bridge core_clk skew across the hierarchy           SS         92.1    100  pass
   link_bridge earliest register clock pin                  SS        416.0         u_port2/u_tx_lane[32]/launch_q_reg/CLK
   link_bridge latest register clock pin                    SS        508.2         gen_domain[6].u_phase/accumulator_q[15]_reg/CLK
   link_bridge utilization, cells, taps, SRAMs over core less partitions    54.26% 54.0+-0.29  pass
   load      1725.5    6325.5    34.682   13.405    5.304    5.314    5.329    5.330    13.074   37.7%   44.160    100.00%
   idle over load, standard cells: 6.35% (limit 15.0%)

``electrical`` is open only on the link ports' ``tool:`` row. Flat timing
keeps setup +6.0 ps at SS and hold +2.1 ps (func, FF), +7.3 ps (shift, SS)
and +2.0 ps (shift, FF, into ``u_port3``). Sign-off's worst top slack is +6.0
ps of setup and +2.1 ps of hold; the TX outputs keep +10.5 / +8.2 / +6.3 ps of
setup and +6.8 / +31.3 / +43.1 ps of hold at SS / TT / FF through the views,
and +18.9 ps of shift-mode hold at FF. The lane table keeps RX within 46.3 ps
(SS) and 19.6 ps (FF), TX within 16.8 and 10.7 ps. Placed cells are 104,266,
54,098 at the top; SLVT is 1.7% of them. The scan shift simulation, the
four-state simulation, the clock report and the hand-off (18 files) pass.
The skew across the hierarchy, 92.1 ps at SS, misses its 85 ps target as in
run release-1.3 and stays in ``signoff/pending``. The run's tables are
``lane_skew_release_1.3c.txt``, ``idle_power_release_1.3c.txt`` and
``power_breakdown_release_1.3c.txt``, its pictures
``images/link_bridge_place_release_1.3c.png`` and
``images/link_bridge_route_release_1.3c.png``. The before-and-after table
below compares release 1.2 with run release-1.3; the release build differs
from it in the figures above.

Carried from release 1.2
------------------------

- The ``scan_en`` hold target of 100 ps rests on two runs now: placement
  parasitics read these paths 51 to 60 ps high in run release-1.2b and 40 to
  48 ps high in run release-1.2c. The ``scan_en`` delay loop is now a call of
  ``delay_loads`` with the pin's hold slack as its measure.
- The shift-mode lead between the levels is corrected on the extracted
  layout by the ECO stage (above), not set from the estimate alone.
- The skew across the hierarchy of each build is explained by its earliest
  and latest clock pins, which ``make clock-report`` now prints: run
  release-1.2b had 84.0 ps from ``u_port2``'s TX lane 32 (414.2 ps) to
  ``u_rb2/u_ram0``'s read clock (498.2 ps), run release-1.2c 79.8 ps from the
  same TX lane (418.8 ps) to ``u_rb0/u_ram1``'s read clock (498.6 ps). The 4.2
  ps lie in ``u_port2``'s branch, 4.6 ps later in run release-1.2c, while the
  latest pin moved 0.4 ps.
- The partition's placement density was not derived again: its RTL and
  outline did not change, and its north-east corner behind the TX lanes stays
  empty at placement, as in release 1.2. Whether the lane timing needs that
  packing was not measured.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release 1.2 (run release-1.2c)
     - release 1.3 (run release-1.3)
   * - standard-cell power at full load, both levels (mW, estimate)
     - 42.268
     - 34.610
   * - top / each partition (mW)
     - 20.974 / 5.312 to 5.337
     - 13.331 / 5.306 to 5.330
   * - clock network, both levels (mW)
     - 14.878
     - 12.935
   * - registers' own power, both levels (mW)
     - 18.024
     - 12.766
   * - hold muxes / hold buffers / other data path / leakage (mW)
     - 0.105 / 0.418 / 8.741 / 0.104
     - 0.086 / 0.514 / 8.149 / 0.162
   * - clock power as make idle-power counts it (mW)
     - 14.890
     - 13.007
   * - SRAMs at full load (mW, estimate from the typical-only model)
     - 44.160
     - 44.160
   * - idle over full load
     - 4.93%
     - 6.19%
   * - word gates / registers behind them
     - 0 / 0
     - 190 / 5,106
   * - placed cells, partition / top / both levels
     - 12,542 / 55,676 / 105,844
     - 12,542 / 54,396 / 104,564
   * - cell area at the top (um2)
     - 7,190.2
     - 7,211.8
   * - outlines (um)
     - 84.24 x 42.12, 177.12 x 184.14
     - the same
   * - utilization, partition / top
     - 59.31% / 54.18%
     - 59.31% / 54.31% (54 +-0.29: 0.02 points over)
   * - core_clk skew in each partition, SS / FF (ps)
     - 46.9 to 47.0 / 27.1
     - the same
   * - core_clk skew across the hierarchy, SS / FF (ps)
     - 79.8 / 68.1
     - 94.6 / 72.3
   * - earliest / latest clock pin at SS (ps)
     - 418.8 ``u_port2`` TX lane 32 / 498.6 ``u_rb0/u_ram1`` rclk
     - 414.4 ``u_port2`` TX lane 32 / 509.1 ``gen_domain[6].u_phase``
   * - core_clk insertion, partition pin SS / top pin SS / top pin FF (ps)
     - 216.0 / 498.6 / 300.2
     - 216.0 / 509.1 / 301.1
   * - TX outputs at the top through the views, setup SS / TT / FF (ps)
     - +10.5 / +8.4 / +6.5
     - +10.7 / +8.0 / +6.2
   * - TX outputs at the top through the views, hold SS / TT / FF (ps)
     - +6.1 / +30.6 / +42.6
     - +7.0 / +31.0 / +43.6
   * - TX outputs, shift-mode hold at FF (ps)
     - +6.2
     - +13.4
   * - partition's own TX slack, SS setup / SS hold / TT hold / FF setup (ps)
     - 22.55 / 18.42 / 36.71 / 18.77
     - the same
   * - lane table, RX / TX, SS / FF (ps)
     - 46.2 / 19.5, 17.5 / 10.6
     - 46.2 / 19.5, 16.6 / 10.8
   * - top sign-off, worst setup (SS) / hold (FF) (ps)
     - +5.1 / +2.5
     - +6.9 / +1.0
   * - flat timing, shift mode, worst hold SS / FF (ps)
     - +29.5 into the partitions / passes
     - -3.6 / -1.4

The scan shift simulation (4 and 8 chains), the four-state simulation, the
lane table, the clock report, the idle ratio and the hand-off (18 files) pass
on this layout; flat timing and the layout figures fail as above. The run's
figures were not judged again in the checkout with the lock compared, and
``runs/signoff.csv`` keeps release 1.2's.
Layout pictures of this run are ``images/link_bridge_place_release_1.3.png``
and ``images/link_bridge_route_release_1.3.png``; the partition's are release
1.2's, whose database it equals.
