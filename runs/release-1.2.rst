Release 1.2
===========

Release 1.2 rebuilds both levels from RTL that carries the TX reset fix of
release 1.1, with a clock plan that wins back skew and TX-window margin
(``doc/spec.rst``, Clock budget). The outlines, the limits and the function
are those of release 1.1.

Its figures come from run release-1.2: ``make -k signoff`` from a clean clone
of commit 50dc53a with 8 threads, started at 05:58 UTC. RESULT_RUN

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

PARTITION_RESULTS
