Release 1.2
===========

Release 1.2 rebuilds both levels from RTL that carries the TX reset fix of
release 1.1, with a clock plan that wins back skew and TX-window margin
(``doc/spec.rst``, Clock budget). The outlines, the limits and the function
are those of release 1.1.

Four full builds were run, each ``make -k signoff`` from a clean clone with 8
threads. Run release-1.2a, at commit 50dc53a, was stopped in its own scripts
after the top failed sign-off's ``clocks`` check. Runs release-1.2 (commit
eb94ba9) and release-1.2b (commit 42d16e0) ran to the end and failed the top
on ``slack`` and, in the first, ``clocks``. Run release-1.2c, at commit
7459bf0, is the release: the partition is signed off, the top is open only on
the link ports' ``tool:`` row, and every project script passes.

RTL and bench
-------------

``eco/tx_reset/rtl.patch`` and ``eco/tx_reset/bench.patch`` of release 1.1
were applied to ``rtl/`` and ``tb/`` as they were (commit 96369bb), and the
patch that undoes the fix became the ``[[fault]]`` of
``signoff/link_port.toml`` (``tests/cases/faults/tx_launch_reset.patch``). The
ECO stage, its configurations and ``flow/eco/`` left the default build.

The core-reset sweep in ``reset_traffic`` was then extended inside the twelve
runs (commit 110d000):

- Before each of its eight resets the bench puts all four ports into TX
  training until each FPGA model has spent at least 8 credits, so every port
  owes credits and sends one in each of the next link cycles. One port, a
  different one at each reset, receives no flits, so it carries a credit
  alone. The reset is aimed at the second link cycle after the first one in
  which every port carries a credit and three carry flits. The FPGA model now
  records the credit bit taken at each falling edge of ``tx_clk`` and checks
  it for the link cycle that the reset meets: taken when the rising edge has
  passed, absent with no edge of that cycle when it has not.
- After every core reset of every run, each FPGA model checks that its lanes
  hold the lower half of that link cycle from its launch to the next edge that
  would start a link cycle, and 0 from 70 ps after that edge until
  ``tx_clk`` restarts.
- Ports at different phases in one reset could not be set up. Each
  partition's ``tx_clk`` restarts 144 core cycles after its own core reset
  synchronizer releases, counted in the core domain alone, and all four
  partitions take the same ``core_rst_n`` and ``core_clk``. A monitor in a
  scratch copy saw the four ``tx_clk`` at ``0000`` or ``1111`` only, over
  about 112,000 changes in the twelve runs. The ports therefore meet each
  reset with different contents (a flit and a credit on three, a credit
  alone on one), each checked on its own.

On the fault, in a copy of the checkout, ``signoff run signoff/link_port.toml
--only design,bench`` failed ``reset_traffic`` with 20 checks, all at the
resets 0.125 and 0.375 core cycles after the ``tx_clk`` rising edge:

.. code-block:: none

   core reset 0.125 ns from the tx_clk0 rising edge: credit bit of the link cycle from 9553.000 ns lost at its falling edge
   TX port 0: data lanes hold 00000000 from 9553.500 to 9554.500 ns, through the last tx_clk edge, instead of the lower half 039f30b4

The credit check failed 8 times (four ports at two resets, the credit-alone
ports among them), the lane check 6 times and the scoreboard 6 times. On the
fixed RTL both benches pass, with ``FIGURE flit_interval_cycles 2.000``.
In run release-1.2, sign-off's ``faults`` check caught the fault the same way
(``tx_launch_reset caught by bench:run/test=reset_traffic: BENCH FAIL 20
checks failed``).

Left open in the sweep: resets lie a quarter core cycle apart on zero-delay
netlists, so a reset a few picoseconds from an edge is not simulated; the
lane check's timing parts (no change before the next edge, 0 after it) did
not fire on this fault, whose lanes go to 0 at an edge that the 70 ps rule
allows, and were seen to fire only on deliberately shifted edges in a scratch
copy; the lanes of a suppressed link cycle are not checked, since no edge
samples them; and partitions whose reset synchronizers release a cycle apart,
which a ``core_rst_n`` that rises near a clock edge could cause in silicon,
cannot be produced in the benches.

Partition clock trials
----------------------

The partition was taken through its clock tree, routing, views and sign-off's
timing checks four times in a scratch build before the release run, each from
the same placement (commit 96369bb's stages 1 to 6). The release run built the
fourth again: its ``final.def`` equals the trial's byte for byte. Figures are
from the project's clock report and sign-off's ``slack`` and ``clocks``
checks on the routed partition, at SS unless marked. The TX window at the top
is release 1.1's routed top (``build/link_bridge/final.v`` and its SPEF at
commit 129170a) timed with the trial's partition views, the worse of the four
ports at SS for hold and for setup; sign-off reads the top the same way. The
window of one port grew from 7.2 to 7.9 ps in release 1.1 to 17.9 to 18.6 ps
with the fourth trial's views.

Release 1.1 (run release-1.1) put 60 ps of the partition's 272 ps gated
insertion in front of the clock gate and 130 ps of delay buffers in front of
the free registers and the TX spine, all behind a root mux that drove a 60 um
wire to the spine's delay buffers at the north edge:

.. code-block:: none

      3   11.2   93.2   69.8   71.2 ^ u_core_clk_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
      1    2.7   13.5   36.2  107.4 ^ clkbuf_0_core_root/Y (BUFx16f_ASAP7_75t_L)
      1    2.3    9.0   21.2  128.6 ^ clkbuf_1_0__f_core_root/Y (BUFx16f_ASAP7_75t_L)
      1    3.9   34.6   32.3  161.0 ^ u_core_gate/u_icg/GCLK (ICGx2_ASAP7_75t_R)

The latest register was the free branch's scan lockup latch, which opens on
the falling edge 17 ps after the branch's rising edge, and the earliest the TX
spine, 45 ps ahead of the gated registers by design.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - trial
     - change
     - core_clk insertion / skew (ps)
     - TX spine (ps)
     - TX hold / setup at the top, SS, worst port (ps)
   * - 1.1
     - release 1.1
     - 301.8 / 75.9
     - 234.7
     - +1.3 / +3.3
   * - 1
     - each mux drives its gate, a free-branch buffer and a spine feed
       beside it; the tree builder gets the gated nets and the free branches
       alone (``-clk_nets``)
     - 254.5 / 73.1
     - 188.2
     - +6.0 / +9.6
   * - 2
     - free branches aimed 15 ps ahead of the gated mean: the first trial's
       free branch had landed 20 ps late, its latch 13 ps later still
     - 233.7 / 52.0
     - 188.4
     - not timed
   * - 3
     - each free-branch buffer put back beside its mux after the tree is
       built: the builder had moved it to its tree's root 20 um away, so the
       mux still drove 7.8 fF (59 ps, 67 ps slew)
     - 230.6 / 56.8
     - 182.0
     - +5.9 / +10.9
   * - 4
     - free branches aimed 25 ps ahead (the third trial's had landed 6.5 ps
       late, its latch 18.6 ps); the forwarded clock's inverter and output
       buffer take the flavours that centre the partition's own TX lanes
     - 219.3 / 47.0
     - 181.1
     - +7.0 / +8.4

At FF the fourth trial reads 122.3 ps of insertion and 27.1 ps of skew
(release 1.1: 164.5 and 42.3). The window gain follows the derivation of the
clock budget: 53.6 ps off the spine gives about 10.7 ps at SS.

The partition's own TX window did not widen with it: the common spine is
credited inside the partition, and the window there is set by the lanes'
spread and the launch paths after the spine. Between trials it moved by 1 to
2 ps with the routing. The fourth trial's ECO stage centres it on the
forwarded clock's cells:

.. code-block:: none

   eco: u_tx_clk_out/_2_ on tx_clk TX hold/setup: INVx2_ASAP7_75t_L 16.7/24.5, INVx2_ASAP7_75t_R 12.4/28.7, INVx2_ASAP7_75t_SL 18.4/22.5; keeps INVx2_ASAP7_75t_SL
   eco: output858 on tx_clk TX hold/setup: BUFx2_ASAP7_75t_L 18.4/22.5, BUFx2_ASAP7_75t_R 9.9/30.7, BUFx2_ASAP7_75t_SL 23.5/17.8; keeps BUFx2_ASAP7_75t_L

The steps are 2 to 8 ps, against a window that is 0.9 ps narrower at SS than
release 1.1's (40.97 against 41.86 ps), so no choice keeps every side at or
above release 1.1's. With the lane launch and forwarded-clock cells all
swapped to SL in an STA session, the SS window widened by 4.2 ps, but its
centre moved 12.6 ps towards setup and the FF setup fell by 5.5 ps, which
the forwarded clock's cells cannot bring back within every corner's figure
of release 1.1.

Run release-1.2a
----------------

The top failed sign-off's ``clocks`` check: port skew 51.1 ps at SS, at
``u_run_control/gate_q_reg``, against 50 ps. Skew across the hierarchy was
110.7 ps at SS and 99.1 ps at FF. Cause: the tree builder padded the tree of
the top's free registers (run control, the request and reset synchronizers) with
a chain of ten BUFx16f until, by its placement estimate, it matched the gated
tree. Routed, these registers came 25 to 54 ps after the top registers' mean,
the latest clock pins of the hierarchy. Fix (commit eb94ba9): the free tree's
root is tapped higher up that chain, aimed 20 ps ahead of the gated
registers' mean (``retap_free_branch`` in ``flow/link_bridge/clock.tcl``).
The partition was identical to trial 4.

Run release-1.2
---------------

``make -k signoff`` at eb94ba9 from a clean clone, 8 threads, started at
09:45 UTC. The partition's ``final.def`` equals trial 4's. The top's clock
stage removed 3 of the 10 delay buffers (free registers 451.2 to 403.3 ps on
placement parasitics, target 406.9 ps).

.. code-block:: none

   SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF FAIL link_bridge (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail hold/shift/SS: -0.010017 ns (at least 0), scan_en to u_port3/scan_en; 1 of 21193 endpoints miss, by 0.01002 ns in all
   fail port_skew/func/SS/core_clk: 0.064555 ns (at most 0.05), u_run_control/up_ready_q[3]_reg/CLK at 0.3821, mean 0.4467; 7 of 19 port registers over

``faults`` on the partition caught ``tx_launch_reset`` with 20 failed
checks. ``electrical`` at the top is open on the link ports' ``tool:`` row,
the same 272 ports as before: signoff 1.6d still takes a hardened partition's
pin for logic on the release 1.2 top.

Both failures have one cause each, read from the routed top:

- Port skew. The retap put the free tree's mean where it was aimed, but that
  tree is not balanced below its root. Flat timing at SS put the free flops
  at 409.5 to 465.4 ps: run control's per-port registers beside the
  partitions at 409.5 to 432.8 ps, and the group at the west edge (the
  synchronizers, ``gate_q``, ``tick_q``), behind two wire buffers of the
  repair, at 463.6 to 466.7 ps. The gated top registers' mean was 480.1 ps.
  Sign-off's port registers are run control's eleven and the partitions'
  entries, and the earliest, ``up_ready_q[3]``, lay 64.6 ps before their
  mean. The same register set the hierarchy's earliest clock pin (88.7 ps
  of skew against the target of 85).
- Shift-mode hold at SS. Each partition's ``scan_en`` pin hangs on the port's
  root net, and its hold requirement in the partition's view (176.5 ps)
  follows the partition's ``scan_clk`` pin at the end of its delay chain. That
  chain is some 85 ps longer than in release 1.1, since the partition's tree
  is that much shorter. The repair sessions, on placement parasitics, read the
  path as met with their 10 ps margin; routed, ``u_port3/scan_en`` missed by
  10.0 ps and ``u_port1/scan_en`` had +5.6 ps. Flat timing failed the same
  mode at SS by 10.6 ps, from ``u_run_control/core_run_q[3]_reg``, an early
  free flop, into ``u_port3``.

Fix, commit 7929129, not yet built: each leaf net of the free tree has its
flops delayed to the latest free flop (``balance_free_leaves``), and each
partition's ``scan_en`` pin gets delay buffers beside its driver until its hold
slack at SS, on placement parasitics, reaches 40 ps
(``delay_scan_enable_pins``). The estimate behind the first: on placement
parasitics the west group read 455 ps and the early leaves 401 to 419 ps,
about 2% under their routed flat figures. With every free flop near 455 ps
there, the earliest routed clock pin of the hierarchy becomes the partitions'
TX launch registers (413.8 ps), for about 84.4 ps of skew at SS. A trial of
this commit from run release-1.2's placement was started and had not ended
when this record was written.

Run release-1.2b
----------------

``make -k signoff`` at 42d16e0, which carries the fix of 7929129, from a clean
clone with 8 threads, 109 minutes. The partition's figures equal run
release-1.2's. The top's clock stage balanced the free tree and delayed one
``scan_en`` pin:

.. code-block:: none

   clock: free flops on 6 leaf nets balanced to 423.6 ps
   clock: u_port1/scan_en hold slack 56.5 ps at SS after 0 delay buffers
   clock: u_port3/scan_en hold slack 52.5 ps at SS after 1 delay buffers

.. code-block:: none

   SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF FAIL link_bridge (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail hold/shift/SS: -0.007228 ns (at least 0), scan_en to u_port3/scan_en; 1 of 21193 endpoints miss, by 0.007228 ns in all
   link_bridge core_clk skew across the hierarchy           SS         84.0    100  pass
   FAIL: hold scan_clk: 10 endpoints fail, worst -7.8 ps

``clocks`` passes: port skew is 10.3 ps at SS (64.6 ps before) and 15.9 ps
at FF, and skew across the hierarchy is 84.0 ps at SS, inside the target of
85 ps, and 71.8 ps at FF. The TX outputs through the views keep +6.2 ps of
hold (SS) and +6.1 ps of setup (FF) at their worst. Two shift-mode hold
misses remain, both at SS and both into the partitions:

- Sign-off: ``u_port3/scan_en`` at -7.2 ps and ``u_port1/scan_en`` at +5.1
  ps, against the 52.5 and 56.5 ps that the clock stage read. Timed again in
  OpenROAD, the clock stage's database and the routed one differ in three
  places: the reference register's clock (``u_rb1/u_free0``) arrives 26 ps
  earlier routed, the partition's ``scan_clk`` delay chain ends 11.5 ps later,
  and the port's wire and its delay buffer are 14 ps faster.
- Flat timing: ``u_rb3/out_flit_q[60]_reg`` to
  ``u_port3/u_tx_queue/dn_flit_q[60]_reg`` at -7.8 ps, ten endpoints from
  -7.8 to -1.8 ps, all from the release buffers' output registers into the
  TX queues of ``u_port2`` and ``u_port3``. Through the views the same paths
  hold +12.1 to +15.6 ps. Flat timing charges the partitions' own trees the
  late derate and their input paths the early one, which the views do not,
  and that accounts for the 17 to 20 ps between the two.

The shift-mode balance lies behind both. Its delay chains bring each
partition's registers to the mean of the top's registers, on placement
parasitics. Routed, the top's registers came 24 ps earlier than estimated at
SS (657.6 against 681.9 ps) and 30 ps at FF, while the chains came up to 12 ps
later. The partitions' registers therefore lay 44 ps after the top's mean at
SS. Through the views the worst shift-mode hold into the partitions was 12.1
ps at SS and at FF, and out of them 139 ps at SS and 28.8 ps at FF.

Fix, commits 368ef5f and 7459bf0: the ``scan_en`` target goes from 40 to 100
ps on placement parasitics, which covers the 51 to 60 ps that those
parasitics misjudge, and the partitions' shift-mode registers are aimed 20 ps
ahead of the top's mean, one delay buffer less in each chain, which moves
about 18 ps at SS and 10 ps at FF of hold slack from the paths out of the
partitions to the paths into them. The mend of commit 72b2891 (the scan lockup
test as one procedure, and a ``scan_en`` loop that prints the slack after its
last buffer) rebuilt the top's clock stage from this run's placement into
byte-identical databases.

Run release-1.2c
----------------

``make -k signoff`` at 7459bf0 from a clean clone, 8 threads, 136
minutes. The partition's figures again equal run release-1.2's. The top's
clock stage aimed the shift-mode chains 20 ps lower and gave the ``scan_en``
pins their delay buffers:

.. code-block:: none

   clock: u_port3_scan_clock_delay at 470.2 ps for a target of 471.1 ps after 21 delay buffers
   clock: shift mode, top registers at 683.5 ps, partition trees 192.4 ps
   clock: u_port1/scan_en hold slack 115.1 ps at SS after 2 delay buffers
   clock: u_port3/scan_en hold slack 104.4 ps at SS after 3 delay buffers

.. code-block:: none

   SIGNOFF PASS link_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN link_bridge (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: func SS passes
   flat_timing: shift SS passes
   flat_timing: func FF passes
   flat_timing: shift FF passes

Routed, the ``scan_en`` pins keep 64.4 to 129.3 ps of hold at SS and at least
57.3 ps at FF, and the worst shift-mode hold across the partition boundary in
flat timing is +29.5 ps at SS (into ``u_port1``, -7.8 ps before) and +15.4 ps
at FF (out of ``u_port2``, +3.0 ps into ``u_port2`` before). The lead costs
the paths out of the partitions at FF, where the repair added 213 hold
buffers more than in run release-1.2b (top utilization 54.18% against
54.10%), and the TX outputs' shift-mode hold at FF, which fell from +15.2 to
+6.2 ps. Skew across the hierarchy came out at 79.8 ps at SS (84.0 ps in
run release-1.2b). The cause of that difference was not traced. The top's
routed database equals, byte for byte, that of a build from run
release-1.2b's placement at the same commit, in which the slack, clock and
flat-timing figures above were first read.

Before and after
----------------

Release 1.1 is run release-1.1 (commit 129170a, with the TX reset ECO); the
other columns are runs release-1.2 (commit eb94ba9) and release-1.2c (commit
7459bf0). Timing is sign-off's unless marked; skew and insertion are the
project's clock report (late arrivals, 5% OCV).

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - figure
     - release 1.1
     - run release-1.2
     - run release-1.2c
   * - core_clk skew in the partition, SS / FF (ps)
     - 75.4 to 75.9 / 42.3
     - 46.9 to 47.0 / 27.1
     - 46.9 to 47.0 / 27.1
   * - core_clk insertion from the partition pin, SS / FF (ps)
     - 301.8 / 164.5
     - 216.0 to 216.5 / 121.2 to 121.4
     - 216.0 to 216.5 / 121.2 to 121.4
   * - core_clk skew across the hierarchy, SS / FF (ps)
     - 97.6 / 80.0
     - 88.7 / 71.8
     - 79.8 / 68.1
   * - core_clk insertion from the top pin, SS / FF (ps)
     - 574.1 / 346.4
     - 498.2 / 300.3
     - 498.6 / 300.2
   * - TX outputs at the top through the views, worst hold / worst setup (ps)
     - +1.35 (SS) / +1.8 (TT)
     - pass; the ECO's TX margins 5.9 to 7.4 ps at SS
     - +6.1 (SS) / +6.5 (FF); the ECO's TX margins 5.6 to 7.5 ps at SS
   * - partition's own TX slack, SS setup / SS hold / TT hold / FF setup (ps)
     - 23.13 / 18.73 / 36.99 / 18.41
     - 22.55 / 18.42 / 36.71 / 18.77
     - 22.55 / 18.42 / 36.71 / 18.77
   * - lane table, worst offset, RX SS / FF, TX SS / FF (ps)
     - 39.4 / 21.2, 17.0 / 12.1 (release 1.0)
     - 46.1 / 19.5, 17.4 / 11.0
     - 46.2 / 19.5, 17.5 / 10.6
   * - worst setup, top (ps)
     - +1.8 (TT, TX output), +5.6 on register paths (SS)
     - +5.5 (SS)
     - +5.1 (SS)
   * - worst hold, top (ps)
     - +1.35 (SS, TX output), +6.8 on register paths (FF)
     - -10.0 (SS, shift mode, ``u_port3/scan_en``)
     - +2.5 (FF)
   * - flat timing, setup / hold (ps)
     - +5.6 / +2.8 (release 1.0)
     - +5.5 / -10.6 (shift mode, SS)
     - +5.1 / +2.5
   * - clock power at full load (mW)
     - 15.209
     - 14.847
     - 14.890
   * - standard-cell power, full load / idle (mW)
     - 42.757 / 2.540 (5.94%)
     - 42.213 / 2.050 (4.86%)
     - 42.268 / 2.085 (4.93%)
   * - cells, both levels
     - 106,388
     - 105,627
     - 105,844
   * - utilization, partition / top
     - 59.85% / 54.07%
     - 59.31% / 54.09%
     - 59.31% / 54.18%

The power figures include no SRAM power and rest on the SRAMs' typical-only
model for the top's timing: they are estimates. Where release 1.1 has no
figure of its own, the column gives release 1.0's from the README, since the
TX reset ECO moved no other timing figure by more than 0.7 ps.

In run release-1.2c the scan shift simulation passed at both levels (4
chains of 636 to 638 flops, 8 chains of 2,087 to 2,093), and the four-state
simulation (RTL and netlist), flat timing, the lane table, the clock report,
the layout figures, the idle ratio and the hand-off (18 files)
passed. Run again in the project's checkout on the same layout, with the
lock compared, sign-off gave ``SIGNOFF PASS link_port: 28 passed`` and
``SIGNOFF OPEN link_bridge (not signed off): 28 passed; open: electrical``,
whose figures ``runs/signoff.csv`` holds. ``signoff run --release`` on the
same layout gave ``SIGNOFF PASS link_port: 29 passed`` and ``SIGNOFF FAIL
link_bridge (not signed off): 29 passed; failed: electrical``, on the
``tool:`` row that the release bars do not allow to stay open.

Open in release 1.2:

- the top is not signed off: the ``tool:`` row of the link ports, seen again
  in every build of this record;
- the partition's own TX slack at SS setup, SS hold and TT hold lies 0.28 to
  0.58 ps below release 1.1's (``signoff/pending``, key
  ``link_port_tx_slack_vs_release_1_1``);
- the 4.2 ps between the hierarchy skew of runs release-1.2b and
  release-1.2c is not explained;
- the shift-mode hold figures between the levels rest on a 20 ps lead and a
  100 ps ``scan_en`` target, each chosen from the estimate errors of one
  run; the TX outputs keep +6.2 ps of shift-mode hold at FF.
