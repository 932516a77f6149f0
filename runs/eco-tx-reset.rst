TX reset ECO (release 1.1)
==========================

Release 1.0 cut a TX link cycle when a core reset arrived within the half core
cycle after the ``tx_clk`` rising edge of a link cycle that carried a flit
(design review, row T2). The launch registers ``u_tx_lane[0]`` to
``u_tx_lane[32]`` took the synchronized core reset at the next rising edge of
``core_clk``, which is the edge that launches the lower half. The lanes went
to 0 there, and the falling ``tx_clk`` edge that followed sampled them, so the
FPGA received a valid bit and an upper half with a lower half and credit bit of
0.

The fix lets the launch registers take the core reset only at an edge that
would start a link cycle. ``tx_gearbox`` gives them ``launch_reset_n``, the core
reset or'ed with the lower-half select, in place of the core reset
(``eco/tx_reset/rtl.patch``). ``tx_clk`` keeps its reset, so a reset that
arrives before the rising edge still suppresses it. Since the partition was
released, the fix is an ECO on its routed database. The checkout's RTL, bench
and flow stay as released, and ``make`` still builds the release 1.0
databases.

The failing run on the release 1.0 RTL
--------------------------------------

The bench patch (``eco/tx_reset/bench.patch``) adds a sweep to the
``reset_traffic`` run. With traffic on all four ports at full rate, it asserts
``core_rst_n`` at eight phases of a link cycle that carries a flit on every
port, from 0.375 core cycles before the ``tx_clk`` rising edge to 1.375 after
it, in steps of a quarter cycle. Each reset lasts 8 to 11 core cycles and is
followed by an AHB transfer in the first ``hclk`` cycle after it ends. The
scoreboard now names a flit with a wrong lower half by its upper half, and the
FPGA model fails a ``tx_clk`` rising edge after the assertion or any edge later
than 1.5 core cycles after it. The bench still has twelve runs, the most that
sign-off takes, so the sweep is part of ``reset_traffic``.

The patch was applied alone to a clean checkout of commit b66527e, with the
release 1.0 RTL, and ``signoff run signoff/link_port.toml --only
design,bench`` failed there:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 34 s
           fail run/test=reset_traffic: BENCH FAIL 8 checks failed
   note t=8843.370 ns core reset 2 at -0.125 ns from the tx_clk rising edge, flits on 4 ports: no tx_clk edge after it
   CHECK FAIL t=9182.000 ns reset_traffic: TX port 0: flit 5187 arrived with lower half 00000000 instead of 1fc6505f
   CHECK FAIL t=9182.000 ns reset_traffic: TX port 1: flit 5172 arrived with lower half 00000000 instead of a1a8a7ce
   CHECK FAIL t=9182.000 ns reset_traffic: TX port 2: flit 5159 arrived with lower half 00000000 instead of 3de76b25
   CHECK FAIL t=9182.000 ns reset_traffic: TX port 3: flit 5202 arrived with lower half 00000000 instead of 956a4336
   note t=9207.370 ns core reset 3 at 0.125 ns from the tx_clk rising edge, flits on 4 ports: last tx_clk edge 0.875 ns after it
   CHECK FAIL t=9506.000 ns reset_traffic: TX port 0: flit 5566 arrived with lower half 00000000 instead of f7695c7e
   ...
   note t=9531.370 ns core reset 4 at 0.375 ns from the tx_clk rising edge, flits on 4 ports: last tx_clk edge 0.625 ns after it
   SIGNOFF FAIL link_port (not signed off): 1 passed; failed: bench

The resets at +0.125 and +0.375 core cycles cut a flit on each of the four
ports. The other six resets and the other eleven runs passed. With the RTL
patch as well, the same run passes: the eight resets give whole link cycles or
none, and the last ``tx_clk`` edge comes at most 0.875 ns after the assertion
in the sweep and 1.000 ns over every core reset of the run.

The ECO stage
-------------

``make`` applies both patches to a copy of ``rtl/`` and ``tb/`` under
``build/eco/tx_reset/src/`` and synthesizes the patched partition with the
released synthesis script (``build/link_port_tx_reset/1_synth.v``). Three steps
then start from the released ``build/link_port/final.odb``:

* ``flow/eco/netlist_json.tcl`` flattens the new netlist with the flow's
  separator, so that its register names are the database's.
* ``flow/eco/cones.py`` walks back from the data pins of the changed
  registers (``eco/tx_reset/registers.txt``, ``u_tx_lane[*]/launch_q_reg``)
  until it meets a net that the database already has: a register output, a
  port, or a net of the same RTL name. Names that synthesis makes up
  (``_123_``) never match, and buffers are passed through. It writes the odb
  edits as Tcl.
* ``flow/eco/functional_eco.tcl`` removes the fill, starts an incremental
  global route, and applies the edits. Each new gate that drives a launch
  register's data pin takes the place of the gate that drove it, and the gates
  whose outputs now drive nothing are removed in turn. ``repair_design`` runs
  with every start cell and net held, the new cells are placed with all
  others locked, the changed nets are routed again, and the fill and detailed
  route follow. ``flow/stages/final.tcl`` then writes the database, DEF,
  netlist and SPEF, and the views and GDS follow as in the released flow.

.. code-block:: text

   eco cones: 33 registers, 34 new cells, 34 new nets, 35 boundary nets, 33 old data nets
   eco cones: eco_tx_reset_1 from u_tx_gearbox/_867_ (OR2x2_ASAP7_75t_L)
   eco cones: boundary net core_reset_n
   eco cones: boundary register u_tx_gearbox/high_half_q_reg/QN
   eco: 34 cells added, 33 removed
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   eco: 72 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

``cones.py`` stops with exit status 1 and writes no edits when a pattern names
no register of the new netlist, as it did for a register list naming
``u_tx_lane[*]/launch_reg``, and the ECO stage stops on an edits file that
changes nothing.

The new cone of each lane is an ``AND2x4`` of ``launch_data[i]`` and
``launch_reset_n``, and ``launch_reset_n`` is one ``OR2x2`` of ``core_reset_n``
and the half-select register's output. ``repair_design`` buffered its 33 loads
along the link edge with a ``BUFx16f`` and a ``BUFx12f``. The 33 old ``AND2x4``
gates (``u_tx_lane[*]/_3_``) went, and no other gate became dead, since the
``core_reset_n`` buffers that fed them drive other registers too. The stage
took 112 s at 8 threads in run eco-tx-reset-1, and the whole ECO of the
partition, from synthesis to its three views, under 4 minutes.

Sign-off's ``[frozen]`` table in ``signoff/link_port_tx_reset.toml`` keeps
ports, pins, pin order, outline, placement and the clock tree from the released
database, with the 33 removed gates as its only exception. ``make`` streams the
released top with the ECO'd partition, and ``signoff/link_bridge_tx_reset.toml``
holds every kind of ``[frozen]`` item, wiring on M1 to M7 included, on the
released top database, with the released top's DEF as the start.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - goal
     - link_port_tx_reset
   * - ``cells_added``
     - 40
     - 36 (33 ``AND2x4``, one ``OR2x2``, two buffers)
   * - ``cells_removed``
     - 40
     - 33 (``u_tx_lane[*]/_3_``)
   * - ``cells_resized``, ``cells_moved``
     - -
     - 0, 0
   * - ``nets_rerouted``
     - 150
     - 111. Net by net against the released database, 39 nets of the
       start have new wiring (the 33 ``launch_data`` nets, ``core_reset_n``,
       ``net660``, the half-select's output and three neighbours in
       ``u_tx_queue`` that the router moved), 33 went with the removed gates
       and 36 are new
   * - frozen items, partition
     - -
     - ports, pins, pin_order, outline, placement, clock_tree: 0 changes

No clock net's wiring changed: the ECO'd database, compared net by net with
the released one, has the same wires on every clock net. The extracted
capacitance of 76 clock nets moved by up to 0.33 fF, through coupling to the
rerouted nets beside them, which moves the insertion delays below by up to
0.6 ps.

Sign-off and the project's checks
---------------------------------

Run eco-tx-reset-1 built the ECO in the ``build/`` of run release-1.0, at
commit b66527e, and judged it from the project's checkout with ``--record``,
the top at commit 129170a. The build's release 1.0 stages were not run again,
since their inputs had not changed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Result
   * - ``signoff run signoff/link_port_tx_reset.toml --record``
     - ``SIGNOFF PASS link_port_tx_reset: 29 passed``. ``frozen``, the four
       goals and the fault ``eco/tx_reset/undo_fix.patch`` pass: with the
       fix undone, ``reset_traffic`` fails with the same 8 checks. Every
       bench run, ``reset_traffic`` with the sweep included, passes on the
       patched RTL and, in ``gatesim``, on the resynthesized and the ECO'd
       netlists. Equivalence with the resynthesized netlist, 2,557 of 2,557
       registers; RTL against the patched RTL; 30 of 30 mutants caught, 20
       of 20 on control; hold +2.96 ps (FF), setup met; IR drop 0.18%.
   * - ``signoff run signoff/link_bridge_tx_reset.toml --record``
     - ``SIGNOFF OPEN link_bridge_tx_reset (not signed off): 29 passed; open:
       electrical``, the link ports' ``tool:`` row alone, as for release 1.0.
       ``frozen`` passes 16 items with 0 changes, M1 to M7 included, and
       ``levels`` finds ``link_port_tx_reset`` passed. Setup +1.8 ps (TT,
       ``u_port2/tx_data[2]`` to ``tx_data2[2]``), hold +1.35 ps (SS,
       ``u_port3/tx_frame`` to ``tx_frame3``), register paths as released
       (+5.6 ps setup at SS, +6.8 ps hold at FF into an SRAM, an estimate);
       29 of 30 mutants caught, 19 of 20 on control; IR drop 1.29%
       (estimate).
   * - ``make scan-sim-tx_reset``
     - pass: 4 chains of 636 to 638 flops in the partition, 8 chains of
       2,087 to 2,093 flops through the ECO'd partitions
   * - ``make four-state-tx_reset``
     - pass on the patched RTL and on the patched partition's synthesized
       netlist with the top's, 0 of 16 outputs unknown
   * - ``make measure-tx_reset``
     - pass: flat timing, lane table, clock report and layout figures, with
       the ECO'd partition's netlist and parasitics in all four instances
   * - ``make idle-power-tx_reset``
     - pass, 5.94% (2.540 of 42.757 mW)

``signoff run signoff/link_port_tx_reset.toml --release``, into a folder of
its own, gave ``SIGNOFF PASS link_port_tx_reset: 30 passed`` at commit
8972581, whose sign-off inputs are those of 129170a.

The first top run, at b66527e, failed two checks on its configuration.
``frozen`` refused a start that is the final layout itself, and ``electrical``
found the link ports' ``tool:`` row keyed to the name ``link_bridge`` alone.
30a79d7 keyed the row to ``link_bridge*`` and gave sign-off a copy of the
released database, which ``frozen`` refused in the same words, and that run
was stopped there. 129170a starts ``[frozen]`` from the released top's DEF,
which the final stage wrote from that database, and judges the released
database itself. Every other check of the b66527e run passed, ``levels``
included.

Run release-1.1
---------------

``make -k signoff`` ran in a fresh clone of commit 129170a with an empty
``build/``, at the Makefile's default of 8 threads. It started at 00:49 UTC
on 2026-12-22 and ended at 03:51 UTC, 3 hours 3 minutes in all, with exit
status 0. It built and judged release 1.0 first, which took until 02:53 with
its scripts. The checkout's sign-off of the ECO's top and a CI dry run shared
the machine with it in its first 40 minutes. The ECO took the last 58
minutes: 4 for the partition's ECO and views, 7 for its sign-off, 13 for the
top's, 31 for the scripts on the ECO'd layout, and 3 for the top's views and
the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Result
   * - release 1.0, both levels to GDS and sign-off
     - ``SIGNOFF PASS link_port: 26 passed`` and ``SIGNOFF OPEN link_bridge
       (not signed off): 27 passed; open: electrical``, as in run
       release-1.0. Both ``final.odb`` files are byte for byte those of run
       release-1.0.
   * - release 1.0, own scripts
     - scan shift, four-state, flat timing, lane table, clock report, layout
       figures and idle ratio pass, as in run release-1.0
   * - ``make eco-tx_reset``
     - 21 s of synthesis, 160 s of ECO stage; ``final.odb``, ``final.v``, the
       three Liberty views, the LEF and ``eco_cells.txt`` of the ECO'd
       partition are byte for byte those of run eco-tx-reset-1
   * - ``signoff run signoff/link_port_tx_reset.toml --record``
     - ``SIGNOFF PASS link_port_tx_reset: 28 passed``; the figures of run
       eco-tx-reset-1 (``lock`` is not applicable outside the project's
       checkout)
   * - ``signoff run signoff/link_bridge_tx_reset.toml --record``
     - ``SIGNOFF OPEN link_bridge_tx_reset (not signed off): 28 passed;
       open: electrical``, the link ports' ``tool:`` row alone
   * - ``make signoff-tx_reset``, own scripts on the ECO'd layout
     - scan shift (4 and 8 chains), four-state, flat timing, lane table,
       clock report, layout figures and idle ratio (5.94%) pass. Their
       reports equal those of run eco-tx-reset-1 line for line but for
       paths; the lane table and idle ratio are ``runs/lane_skew_tx_reset.txt``
       and ``runs/idle_power_tx_reset.txt``
   * - ``make handoff``
     - pass, 18 files and a manifest; the partition's nine views and the
       top's GDS are noted ``eco``

Before and after
----------------

Release 1.0 is run release-1.0 (commit 30f94ac); the ECO is run
eco-tx-reset-1, whose figures run release-1.1 gave again. Slack at the TX
pins is sign-off's, at each level, in the functional mode; the other figures
come from the project's scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - TX reset ECO
   * - partition, TX output setup, SS / TT / FF
     - +23.6 / +20.5 / +18.6 ps
     - +23.1 / +20.2 / +18.4 ps
   * - partition, TX output hold, SS / TT
     - +18.6 / +37.0 ps
     - +18.7 / +37.0 ps
   * - top, TX output setup, SS / TT / FF
     - +4.0 / +2.2 / +2.6 ps
     - +3.3 / +1.8 / +2.4 ps
   * - top, TX output hold, SS / TT / FF
     - +1.43 / +27.5 / +40.7 ps
     - +1.35 / +27.4 / +40.6 ps
   * - TX lanes from the midpoint between ``tx_clk`` edges, SS / FF
     - 17.0 / 12.1 ps
     - 17.0 / 12.3 ps
   * - RX clock and data at the capture flops, SS / FF
     - 39.4 / 21.2 ps
     - 39.4 / 21.2 ps
   * - RX capture-clock spread, SS / FF
     - 39.9 / 19.5 ps
     - 39.9 / 19.5 ps
   * - core_clk skew across the hierarchy, SS / FF
     - 98.0 / 80.5 ps
     - 97.6 / 80.0 ps
   * - core_clk skew inside each partition, SS
     - 75.8 to 76.3 ps
     - 75.4 to 75.9 ps
   * - core_clk insertion from the partition pin, SS
     - 300.5 to 301.2 ps
     - 301.1 to 301.8 ps
   * - core_clk insertion from the top pin, SS / FF
     - 573.5 / 346.4 ps
     - 574.1 / 346.4 ps
   * - flat timing, core_clk setup (SS) / hold (FF)
     - +5.6 / +2.8 ps
     - +5.6 / +2.8 ps
   * - partition utilization
     - 59.85%
     - 59.87%
   * - idle over full load, standard cells
     - 5.94% (2.534 of 42.688 mW)
     - 5.94% (2.540 of 42.757 mW)

The reset reaches the launch registers 0.34 ns after the ``core_rst_n`` pin at
SS in the ECO'd partition (STA with the clear arcs of the reset synchronizer
enabled: 0.135 ns to its output, then the ``OR2x2``, a buffer and the
``AND2x4``), and ``u_tx_clk_out`` 0.23 ns after it. The last ``tx_clk`` edge
therefore comes at most 1.34 ns after the assertion, within the 1.5 core
cycles of the interface specification.

Not checked
-----------

The sweep runs on zero-delay RTL and netlists, in steps of a quarter core
cycle, so a reset a few picoseconds from a clock edge is not simulated. All
four ports' ``tx_clk`` restart together, so every reset meets the four ports at
the same phase. A credit bit lost in a link cycle without a flit looks like no
credit to the FPGA model, and the FPGA sets 16 credits when the link restarts
anyway, so the sweep shows only the credit bits of link cycles that carry a
flit. The lanes after the last edge are checked only loosely, by the existing
check about 6 ns after ``tx_clk`` stops.

The top's Liberty views in the hand-off were written from its released
database with the release 1.0 partition views, and were not written again with
the ECO's, whose TX arcs moved by up to 0.7 ps. The reset's arrival above
comes from one STA run with the synchronizer's clear arcs enabled, which no
make target repeats.
