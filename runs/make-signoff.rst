make signoff from a clean checkout
==================================

Each run below is ``make -k signoff`` in a fresh clone with an empty
``build/``: both levels from the committed files to GDS, ``signoff run
--record`` at each level, the scan shift simulation of both levels, the
four-state simulation, the measurement scripts and the idle power ratio.

Commit e60a2b5 (eighth attempt's flow)
--------------------------------------

``make -k signoff NUM_THREADS=4`` ran in one piece in a fresh clone of commit
e60a2b5, with an empty ``build/``: both levels from the committed files to
GDS, ``signoff run --record`` at each level, the scan shift simulation of both
levels, the four-state simulation, the measurement scripts and the idle power
ratio. It took 5 hours, shared with other runs and held for 45 minutes on the
way. That commit's top flow is the eighth attempt's (``runs/top-route.rst``),
and the rebuild reproduced that attempt's figures to within a few tenths of a
picosecond where both were measured.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/link_port.toml --record``
     - ``SIGNOFF PASS link_port: 25 passed``
   * - ``signoff run signoff/link_bridge.toml --record``
     - ``SIGNOFF FAIL link_bridge (not signed off): 25 passed; failed:
       clocks; open: slack, electrical``. The eighth attempt's open items
       again (TX output hold -3.2 ps, setup -2.8 ps from a lockup latch,
       shift setup -10.7 ps from scan_en, the link ports' ``tool:`` row), 28
       pins over the slew limit at up to 0.348 ns where the eighth attempt had
       two at 0.3247 ns, and one clock pin at 60.9 ps of slew at TT (limit 60),
       ``u_registers/numerator_q[3]_reg/CLK``
   * - ``make scan-sim`` at both levels
     - pass: 4 chains in the partition, 8 through the top
   * - ``make four-state``
     - pass on RTL and the synthesized netlist
   * - ``make flat-timing``
     - fails as on the eighth attempt: -62.6 ps of setup from the lockup
       latches, -91.2 ps from scan_en in the shift mode, -0.4 ps of hold at FF
   * - ``make lane-skew``
     - pass at SS and FF
   * - ``make clock-report``
     - fails as on the eighth attempt: 715.0 ps of insertion, 172.2 ps (SS)
       and 108.6 ps (FF) of skew across the hierarchy
   * - ``make layout-figures``
     - fails as on the eighth attempt: 55.31% outside the partitions
   * - ``make idle-power``
     - pass, 5.73%

The slew and clock-slew differences against the eighth attempt come from a
partition and a top built with 4 threads in place of 8 to 12 and from the
partition built with that commit's flow, whose placement and routing differ in
detail. The run shows that every step of ``make signoff`` works from a clean
checkout.

Commit fa6bc61 (twelfth attempt's flow)
---------------------------------------

``make -k signoff NUM_THREADS=8`` ran in one piece in 127 minutes: 16 for the
partition with its sign-off, 76 for the top with its sign-off, and 35 for the
scripts. It rebuilt the
partition with the via resistances in its extraction, so the top's ECO
centred the TX window on those views. The top's stages ran at the thread
count of the twelfth attempt's placement, and its global-route figures came
out within 0.6 ps of that attempt's (TX setup 12.6 to 14.2 ps at SS, against
13.2 to 14.8).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/link_port.toml --record``
     - ``SIGNOFF PASS link_port: 25 passed``; setup 0.0 ps (latch
       borrowing), hold +0.45 ps
   * - ``signoff run signoff/link_bridge.toml --record``
     - ``SIGNOFF OPEN link_bridge (not signed off): 27 passed; open:
       electrical``, the link ports' ``tool:`` row alone; setup +2.5 ps,
       hold +0.14 ps. ``lock`` was not applicable: the clone stood where no
       lock files lie beside it, so sign-off compared none
   * - ``make scan-sim`` at both levels
     - pass: 4 chains in the partition, 8 through the top (895 s)
   * - ``make four-state``
     - pass on RTL and the synthesized netlist, 0 of 16 outputs unknown
   * - ``make flat-timing``
     - pass in both modes at SS and FF: setup +5.6 ps (core_clk, SS), hold
       +0.1 ps (core_clk and scan_clk, FF), TX lanes +13.5 ps of setup
   * - ``make lane-skew``
     - pass at SS and FF: RX clock and data within 39.2 ps (u_port0's frame
       lane, SS), capture-clock spread 45.7 ps, TX within 14.3 ps of the
       midpoint
   * - ``make clock-report``
     - pass: core_clk insertion 563.8 ps SS and 356.1 ps FF from the top pin,
       skew across the hierarchy 63.8 ps SS and 84.0 ps FF; in each
       partition core_clk 298.4 to 299.2 ps from its pin with 56.9 to 57.5 ps
       of skew, rx_clk 308.5 to 310.0 ps, tx_clk 374.9 to 375.6 ps (SS)
   * - ``make layout-figures``
     - pass: partition 56.78%, top 52.95% outside the partitions, channels
       6.05 and 11.46 um, SLVT 1.1% of 106,160 cells
   * - ``make idle-power``
     - pass, 2.462 of 42.579 mW, 5.78%

The ECO's functional FF session left one hold path at -1.7 ps: a scan path
from ``u_rb1/gen_list[13].u_list/stamp_q[6]_reg`` (QN straight to SI) into
``u_run_control/up_ready_q[1]_reg``, captured 47 ps later on the top's
register tree than it is launched on the gated tree. The path has no gate,
and its launching register had 206 ps of functional setup slack at SS but
under 600 ps at FF, the bar that the session applied to every cell. The
shift session then stepped that register from L to R, since in the shift
mode its paths all have over 1 ns of slack, and reached +0.1 ps; the
functional paths through it kept 163 ps at SS, but the shift session had
not looked at them. Commit 6b313b0 makes the rule explicit: the SS session
records each register's functional setup slack at its outputs and data
inputs, and a register steps for hold only with 50 ps there. Rerun from the
routed database of this run, the functional FF session then mended all four
paths with four swaps (hold +0.1 ps), and the shift session had none left.

The partition of this run and one built at the same commit in another clone
differ in one net: the 33 TX launch flops joined the TX spine in another
order, and the routes then differ by 4 wires. Those flops were listed in the
order of their OpenDB handles, which follows memory addresses; since commit
525486d they are listed by name, and two builds of the partition at that
commit in separate clones gave byte-identical databases through GDS.

Commit 525486d (the flow at this commit)
----------------------------------------

``make -k signoff NUM_THREADS=8`` ran in one piece in 147 minutes, alongside a
second build of both levels in another clone. This is the run whose figures
the README gives. Its partition and top databases were then judged again by
``signoff run --record`` in the project's own checkout, with the lock
compared: ``SIGNOFF PASS link_port: 26 passed`` (figures in
``runs/signoff.csv``). The top's run there was first started while the
partition's was still running, and failed ``levels`` (no run of its own had
judged the partition's GDS yet) with the partitions' power left out of its
total (85.0 mW). Run again after the partition's, in the order that
``make signoff`` keeps, it gave ``SIGNOFF OPEN link_bridge (not signed off):
28 passed; open: electrical`` (lock and levels passed, power 106.7 mW, setup
+3.0 ps, hold +1.4 ps), with the link ports' ``tool:`` row the one item
open; its figures are the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/link_port.toml --record``
     - ``SIGNOFF PASS link_port: 25 passed``; setup 0.0 ps (latch
       borrowing), hold +0.29 ps
   * - ``signoff run signoff/link_bridge.toml --record``
     - ``SIGNOFF OPEN link_bridge (not signed off): 27 passed; open:
       electrical``, the link ports' ``tool:`` row alone; setup +3.0 ps,
       hold +1.4 ps; ``lock`` not applicable in the clone, as above
   * - ``make scan-sim`` at both levels
     - pass: 4 chains in the partition, 8 through the top (856 s)
   * - ``make four-state``
     - pass on RTL and the synthesized netlist, 0 of 16 outputs unknown
   * - ``make flat-timing``
     - pass in both modes at SS and FF: setup +5.6 ps (core_clk, SS), hold
       +0.1 ps (core_clk and scan_clk, FF), TX lanes +14.2 ps of setup and
       +27.3 ps of hold at SS
   * - ``make lane-skew``
     - pass at SS and FF: RX clock and data within 39.5 ps (u_port0's frame
       lane, SS) and 18.5 ps (FF), capture-clock spread 45.2 ps SS and
       23.1 ps FF, TX within 14.5 ps (SS) and 10.2 ps (FF) of the midpoint
   * - ``make clock-report``
     - pass: core_clk insertion 559.6 ps SS and 348.9 ps FF from the top pin,
       skew across the hierarchy 60.9 ps SS and 76.4 ps FF; in each
       partition core_clk 298.2 to 299.1 ps from its pin with 56.7 to 57.3 ps
       of skew, rx_clk 308.5 to 310.0 ps, tx_clk 375.0 to 375.7 ps (SS)
   * - ``make layout-figures``
     - pass: partition 56.78%, top 52.95% outside the partitions, channels
       6.05 and 11.46 um, SLVT 1.1% (1,142 of 106,166 cells), M5 and M7
       highest routing layers
   * - ``make idle-power``
     - pass, 2.462 of 42.576 mW, 5.78%

On the way: global routing with no overflow; detailed routing of the top
clean in 1,752 s; the ECO's SS session swapped 1,041 cells (setup +3.3 ps at
the stage; each port's TX margin, the worse of hold and setup through the
views, 1.4 to 2.6 ps after its trim and branch buffers), and its functional FF session took four paths from -6.2 ps
to +2.3 ps of hold with four swaps, leaving none to the shift session. The
top places 55,202 cells (7,152 um2).

The second build ran ``make link_port-gds`` and ``make link_bridge-gds`` in a
separate clone of the same commit at the same thread count. Every database
of both levels, from the placement through ``final.odb``, came out
byte-identical to this run's, as did the netlists and the partition's LEF
and three Liberty views; the SPEF files differ in their ``*DATE`` line alone,
and KLayout's ``LayoutDiff`` finds the two GDS files of each level identical
(they differ in their time stamps).
