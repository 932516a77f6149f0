Release 1.4
===========

Release 1.4 recovers full-load power in the partition. Its rarely loaded
registers sit behind word-level clock gates, its clock stage places those
gates in the tree, both outlines are derived again from the new cell area,
and the top is rebuilt around the smaller partition. The function, the
interfaces, the limits and the locked bench are those of release 1.3.

Where the power was
-------------------

In run release-1.3c (``runs/power_breakdown_release_1.3c.txt``) the four
partitions drew 21.28 of the 34.682 mW at full load, with only their root
gates:

.. code-block:: none

   level        unit                                           cells registers  clock_mW registers_mW hold_mux_mW hold_buf_mW   data_mW leakage_mW  total_mW
   link_port x4 (clock network)                                 2216         0     7.578        0.000       0.000       0.000     0.000      0.004     7.582
   link_port x4 u_tx_queue                                     11328      2388     0.000        3.021       0.025       0.007     1.151      0.011     4.214
   link_port x4 u_rx_fifo                                      16772      4244     0.000        2.709       0.002       0.005     0.602      0.018     3.335
   link_port x4 u_rx_training                                   7852      1304     0.000        0.827       0.001       0.000     0.125      0.005     0.959
   link_port x4 u_link_status                                    904       268     0.000        0.336       0.000       0.000     0.001      0.001     0.338

Each change and its expected saving, counted as the release 1.3 record
counts it: the register power of the gated registers for the cycles in which
they no longer load, and about 0.8 uW of leaf clock power a register on
``core_clk`` (0.4 uW on the 500 MHz ``rx_clk``), less the gates' own clock
pins. Figures are for the four partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Change
     - Registers
     - Expected (mW)
     - Basis
   * - a gate per RX FIFO entry
     - 4,096
     - 4.0
     - an entry loads once in 16 link cycles at full load
   * - a gate per TX queue entry
     - 2,048
     - 4.0
     - an entry loads once in 16 core cycles at full load
   * - training search, snapshot, evaluation, lock and offset registers
     - 1,288
     - 1.3
     - no training at full load
   * - status lane offsets
     - 264
     - 0.5
     - a change of the locked flag only
   * - the 104 gates' own clock pins
     -
     - -0.3
     - about 4 uW a gate on ``core_clk``, 2 uW on ``rx_clk``

That is about 9.5 mW, 27% of release 1.3's 34.682 mW, against the 15% that
the target asks (at most 29.48 mW). The TX queue's input register stays on
the core gate's tree: the top may send in any cycle in which it holds a
credit, and ``dn_valid`` is a boundary input, so no enable from the
partition's own registers would shut it at full load. The gates, their
enables and their place in the clock plan are in ``doc/spec.rst`` (Word gates
in the partition). The review of that plan (``doc/design_review.rst``, P1 to
P5) found no fault in the design and five places where the plan's text or
figures fell short, which were corrected.

Bench and mutants
-----------------

The locked bench passes on the new RTL. Sign-off's mutant run of the
partition left two survivors on the new logic: the status offsets' gate
enable with ``pending`` inverted (the offsets follow the locked flag one
cycle late) and the training gate's enable stuck at 1. The partition now has
an extra bench, ``tests/bench/link_port_gate_tb.sv``, that compares the
status offsets with the trained skews in every core cycle through retraining
and each reset, and fills the RX FIFO and the TX queue; it catches the first.
The second changes no output, only the clock edges, so no bench that the
mutant run can build sees it: that run flattens the design, and a reference
to a gated clock net does not build. ``make check-gates`` runs the same bench
in Icarus with the edge counters on the gated nets and catches it (``search
clock took 52 edges outside training`` with the gate held open, patch
``tests/cases/bench/search_gate_always_open.patch``). It stays a survivor of
sign-off's run (29 of 30 caught). A mutant that drops the TX queue gate's
reset term also changes no output and is caught by no test, since the entries
are read only after a push.

The TX reset fault's patch was remade for the new line numbers of
``rtl/port/link_port.sv``; it still undoes exactly the launch reset fix, and
the locked bench catches it (``reset_traffic``, 20 checks failed).

Word gates in the partition's clock tree
----------------------------------------

The clock stage was judged at the stage itself, on placement parasitics at
SS, from one placement. The reference is release 1.3's partition: gated
registers' mean 212.2 ps, TX spine 172.9 ps. The spine and the free branch are
aimed at the gated registers' mean, so any lateness of the registers behind
word gates moves the spine, whose insertion the TX window at the top pays
for at 0.2 ps a picosecond.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Word gates
     - own registers (ps)
     - behind gates (ps)
     - TX spine (ps)
   * - hung like registers by the builder
     - 227.5
     - 260.7
     - 219.7
   * - tapped one level up
     - 227.5
     - 250.9
     - 203.2
   * - tapped two levels up
     - 323.6
     - 311.8
     - 269.0
   * - on the root gate's net, subtree root buffers taken out
     - 294.3
     - 322.2
     - 285.5
   * - below the first buffer, subtree root buffers taken out (ICGx5)
     - 212.7
     - 257.3
     - 219.7
   * - the same, with BUFx6f leaves
     - 212.7
     - 243.7
     - 203.2
   * - the same, ICGx8DC on ``core_clk``
     - 226.7
     - 238.7
     - 186.8
   * - the same, the shared path and the word gates SLVT
     - 172.5
     - 172.5
     - 129.6

Two levels up, and on the root gate's net, the gates' clock pins and wires
loaded the upper nets and slowed every register. An ICG passes the edge
about 40 ps slower than the buffer level that it replaces, so the gates came
late wherever they hung. With the root mux, the root gate, the builder's
first buffer, the word gates and their leaves in SLVT, both groups lie level,
and 40 ps earlier than in release 1.3.

Outline
-------

The gates removed the entries' hold muxes: the partition synthesized to
1,486 um2 against 1,864. At the old 1.053 ratio of routed to synthesized
area the flow derived a 75.6 x 37.8 um outline, where the 75 status and
control pins at the flit pins' 0.288 um pitch ran 3.8 um past the west edge,
and the first routed partition came to 63.3% utilization: the clock tree,
lane delays and hold buffers now make the routed cells 1.107 times the
synthesized ones. At 0.540 the outline is 77.76 x 38.88 um (core 75.60 x
36.72 um, die 3,023.3 um2 against the 3,550 um2 goal), still 2:1. The status,
control and test pins stand four M5 tracks apart (0.192 um), the flit pins
keep 0.288 um and stay centred, and the link pins stand 1.05 um apart along
the north edge (1.15 um in release 1.3). The placement density is 0.61, a
little above the 51% at global placement.

Routed partition
----------------

The first routed partition (TX spine aimed 45 ps ahead within 8 ps) failed
sign-off on two checks:

.. code-block:: none

   fail port_skew/func/SS/core_clk: 0.05045 ns (at most 0.05), u_tx_lane[32]/launch_q_reg/CLK at 0.1025, mean 0.1529; 2 of 270 port registers over
   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (62.10, 13.67) in link_port; stock blocks have none

The spine had landed 6.6 ps short of its target, 52 ps ahead of the gated
mean, and the project's clock report read a ``core_clk`` skew of 79.6 ps at
SS. The spine is now aimed 35 ps ahead within 4 ps. The rebuilt partition
passes sign-off, the DRC marker among the rest (it came from that routing and
did not return):

.. code-block:: none

   link_port   core_clk insertion from the partition pin    SS        192.4    350  pass
   link_port   core_clk skew                                SS         61.8     80  pass
   link_port   rx_clk insertion from the partition pin      SS        257.9    350  pass
   link_port   tx_clk insertion to the tx_clk pin           SS        269.0    420  pass
   link_port   core_clk insertion to the tx launch flops    SS        135.7    420  pass
   link_port   core_clk skew                                FF         40.5     80  pass

Release run
-----------

``make -k signoff`` at 01cb1c0 from a clean clone, 8 threads, 128 minutes
(run release-1.4). The partition of the run equals the rebuilt partition
above. ``make`` stopped the measurement scripts at flat timing's failure; the
lane table, the clock report and the layout figures were run again on the
run's layout with ``make -k lane-skew clock-report layout-figures`` and pass.

.. code-block:: none

   SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   FAIL  slack        41 of 42 items passed, 180 s
           fail hold/shift/FF: -0.012236 ns (at least 0), rx_data2[26] to u_port2/rx_data[26]; 67 of 21573 endpoints miss, by 0.3657 ns in all
   SIGNOFF FAIL link_bridge (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL: hold scan_clk: 84 endpoints fail, worst -17.1 ps, u_rb2/out_flit_q[38]_reg/QN to u_port2/u_tx_queue/dn_flit_q[38]_reg/D

``signoff run --release`` on the run's layout, in the clean clone:

.. code-block:: none

   SIGNOFF PASS link_port: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF FAIL link_bridge (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars allow no open row, so the top fails there on the shift-mode
hold and on the link ports' ``tool:`` row. ``runs/signoff.csv`` holds the
figures that the run recorded (``--record``) at both levels, and ``signoff
lock`` passes in the checkout. A CI run (``.ci/run``) on a clean clone of the
record commit passed.

The top's clock stage and ECO:

.. code-block:: none

   clock: gated tree's own registers from 363.2 to 380.1 ps, against 375.6 ps behind 190 word gates, after 134 leaf and 71 gate delay buffers; word gates -7.5 to +35.1 ps off
   clock: partition pins at 243.6 ps, partition trees 153.4 ps, top registers at 381.4 ps
   [INFO RSZ-0032] Inserted 1731 hold buffers.
   eco: u_port2 scan_clk chain, hold out 50.7 and in -14.9 ps before, 50.7 and -14.9 ps after
   eco: 0 nets within 3.0 ps of the slew limit

The shift-mode miss has one cause. Each partition's ``scan_clk`` delay chain
is set from the partition's mean ``core_clk`` latency, which the SLVT path
made 39 ps shorter (153.4 ps against 192.4 in release 1.3), while the
shift-mode clock of the RX capture flops, which run through the ``rx_clk``
mux, and much of the core side did not move. The chain to ``u_port2/scan_clk``
grew to 23 BUFx12f and reaches the pin at 307.1 ps at FF, against the top's
registers' mean of 350.8 ps, and the view's hold arc on ``rx_data[26]`` asks
48.7 ps after it. The ECO could not step an SLVT chain faster. The next step
is to set the chain from the partition's mean ``scan_clk`` latency in the
shift mode, which the partition's final stage would write beside the
functional means. Both misses stand in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3 (run release-1.3c)
     - Release 1.4 (run release-1.4)
   * - full-load standard-cell power, both levels (estimate)
     - 34.682 mW
     - 24.549 mW (-29.2%; target 29.48)
   * - top / each partition
     - 13.405 / 5.30 to 5.33 mW
     - 13.415 / 2.77 to 2.79 mW
   * - clock power (network, gates and clock pins)
     - 13.074 mW
     - 8.911 mW
   * - partitions by group, x4: clock / registers / hold muxes / data
     - 7.578 / 9.40 / 0.08 / 4.11 mW
     - 3.384 / 4.32 / 0.06 / 3.10 mW
   * - TX queue / RX FIFO / training / status, x4
     - 4.214 / 3.335 / 0.959 / 0.338 mW
     - 1.424 / 1.259 / 0.157 / 0.006 mW
   * - idle over full load
     - 6.35% (2.202 mW idle)
     - 9.21% (2.260 mW idle)
   * - SRAMs (typical-only model, estimate)
     - 44.160 mW
     - 44.160 mW
   * - word gates / registers behind them, both levels
     - 190 / 5,106
     - 294 / 12,802
   * - registers holding through a mux on their own output
     - 3,483
     - 2,253
   * - placed cells: top / each partition / in all
     - 54,098 / 12,542 / 104,266
     - 54,057 / 8,985 / 89,997
   * - cell area: partition / top (sign-off)
     - 1,930.3 / 7,190.2 um2
     - 1,623.7 / 7,201.6 um2
   * - outlines
     - 84.24 x 42.12 and 177.12 x 184.14 um
     - 77.76 x 38.88 and 164.16 x 185.76 um
   * - utilization, partition / top
     - 59.31% / 54.26%
     - 58.99% / 54.24%
   * - core_clk skew in the partition, SS / FF
     - 47.0 / 27.1 ps
     - 61.8 / 40.5 ps
   * - core_clk insertion in the partition, SS / FF; TX launch flops at SS
     - 216.0 ps SS; 178.4 ps
     - 192.4 / 118.5 ps; 135.7 ps
   * - skew across the hierarchy, SS / FF
     - 92.1 / 75.4 ps
     - 73.8 / 72.6 ps
   * - earliest and latest clock pins at SS
     - u_port2 TX lane 32, 416.0 ps; gen_domain[6].u_phase/accumulator_q[15], 508.2 ps
     - u_port2/u_tx_lane[32], 388.4 ps; u_port1/u_link_status/st_lane_offset_q[4], 462.3 ps
   * - insertion from the top pin, SS / FF
     - 508.2 / 305.9 ps
     - 462.3 / 290.6 ps
   * - TX outputs through the views, setup SS / TT / FF
     - +10.5 / +8.2 / +6.3 ps
     - +11.6 / +10.1 / +6.9 ps
   * - TX outputs through the views, hold SS / TT / FF
     - +6.8 / +31.3 / +43.1 ps
     - +13.1 / +38.0 / above +41.2 ps
   * - partition's own TX slack, SS setup / SS hold / TT hold / FF setup
     - 22.55 / 18.42 / 36.71 / 18.77 ps
     - 21.15 / 21.95 / 40.55 / 17.19 ps
   * - lane table, RX SS / FF, TX SS / FF
     - 46.3 / 19.6, 16.8 / 10.7 ps
     - 26.6 / 20.0, 17.8 / 10.3 ps
   * - top: worst setup (SS) / functional hold (FF)
     - +6.0 / +2.1 ps
     - +8.7 / +1.4 ps
   * - shift-mode hold at FF, sign-off / flat
     - +2.1 / +2.0 ps
     - -12.2 / -17.1 ps
   * - worst signal slew, both levels
     - 319.8 ps (FF)
     - 296.2 ps (SS)

The partition's ``u_rx_training`` and ``u_link_status`` keep their register
counts but lose almost all their power, since nothing in them loads at full
load. The RX FIFO and TX queue entries each take one edge in 16 cycles. The
TX queue's input register, the gearbox and the deskew stage, which load in
most cycles, stay as they were.

Flat against the views
----------------------

Flat shift-mode hold at FF into ``u_port3`` read +2.0 ps in run release-1.3c,
about 10 ps below the view. Traced on that run's layouts, the worst flat path
ends at ``u_port3/u_tx_queue/dn_flit_q[44]_reg/D`` from
``u_rb3/out_flit_q[44]_reg``: +1.97 ps flat, +12.25 ps through
``link_port_FF.lib``. Of the 10.28 ps, 6.53 ps is the 5% derate on the
partition's 130.7 ps capture clock and 1.98 ps that on its 39.5 ps input
path, both missing from the view's hold arc, and 1.77 ps comes from the
view's ideal clock edge and lumped pin capacitance. The tool's timing-model
writer sets every derate aside while it builds the model, and the top's
derate does not reach check arcs, so all 1,136 check arcs of the view read
6.6 to 13.1 ps of hold too good at FF (12.2 to 23.9 ps at SS). A rebuild of
the views that times each input again with the derates in force, tried on
copies of the release 1.3 views, read +3.79 ps on that path. It is not part
of this release's flow: the row ``link_port_view_check_derate`` in
``signoff/pending`` holds it, and ``doc/integration.rst`` gives the margin
that chip integration must keep meanwhile.

Not run or not checked
----------------------

- ``signoff lock`` and the locked limits were compared in the checkout, not in
  the clean clone, which has no lock beside it.
- The partition's own TX figures at TT setup and FF hold were not compared
  with release 1.2's.
- The view rebuild above was not run through sign-off.
- The partition's placement density was derived again (0.61, a little above
  the 51% at global placement), but the routed partition still leaves its
  north-east corner under the TX pins empty
  (``runs/images/link_port_route_release_1.4.png``).
