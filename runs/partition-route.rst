Partition to GDS
================

The partition was taken from its placed database through the clock tree,
global and detailed routing, extraction and GDS three times. The first two
routed databases failed sign-off, and their failures decided the flow changes
below. The third, built at commit 5cfd320 with the scan_clk port buffer added
in ``flow/stages/route.tcl``, gave ``SIGNOFF PASS link_port``. ``runs/signoff.csv`` now holds
the figures of the partition built by ``make -k signoff`` at commit 525486d
(``runs/make-signoff.rst``), which also passes.

Clock tree
----------

The tree builder was first followed by timing repair in one session with the
SS and FF libraries loaded together. Repair then chased TX misses that
neither corner has on its own:

.. code-block:: none

   (SS and FF loaded)  0 | ... | -193.645 | -6534.606 | tx_frame
   (SS alone)          worst slack max 33.72
   (FF alone)          worst slack max 24.62

With two corners loaded, the forwarded clock's latency mixes them. Repair now
runs one corner and one mode a session (``flow/stages/repair.tcl``): hold at
FF, setup and hold at SS, then hold in the shift mode at FF and at SS. The same
sequence runs after the tree and after global routing.

Hold repair stopped with ``RSZ-3009 insert_buffer failed on drvr_pin
'u_rx_lane[15]/fall_q_reg/QN'``. A chain ran from one fixed lane flop to the
next, and the fixed flops are dont_touch, so no buffer could go in front of the
scan input. Hold repair only adds buffers, so the fixed flops are released for
it.

The partition first placed at 60.7% after the tree and hold repair, against
the 60% limit. Its floorplan utilization went from 0.60 to 0.55, which gives a
die of 86.40 x 43.20 um.

Sign-off of the first routed database
-------------------------------------

.. code-block:: none

   FAIL  structure    fail latch: 10 latches not listed under [[allow]] what = "latch"
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_clk, scan_en
   FAIL  slack        fail hold/shift/SS: -0.038639 ns, scan_en to u_tx_queue/dn_flit_q[50]_reg/SE; 64 of 7664 endpoints miss
                      fail removal/shift/SS: -0.073758 ns, core_rst_n to u_core_reset_sync/stage1_q_reg/RESETN
   FAIL  constrained  fail crossings/func: core_clk to rx_clk: no bound on the paths to u_rx_deskew/assembled_fall_q[18]_reg/SI ...
   FAIL  drc          fail rule/M4.W.3: 8 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

The causes and fixes:

- The scan lockup latches were not listed: ``[[allow]]`` entries for
  ``scan_lockup_*`` in both configurations.
- The functional SDC holds ``scan_en``, ``test_mode`` and ``scan_clk`` at 0,
  and ``buffer_ports`` and ``repair_design`` pass over a constant net, so
  ``scan_en`` reached 2,551 scan-enable pins unbuffered. Placement now lifts
  the case analysis for these ports around both commands.
- Shift-mode hold was never repaired. The repair sessions above include it,
  and the shift SDCs keep the resets out of hold and removal checks.
- The lockup latches' crossings were cut with a false path, which removes the
  bound. They are bounded by ``set_max_delay 1000 -ignore_clock_latency`` with
  ``set_false_path -hold``.
- The clock trunks had a non-default rule of double width, and a doubled M4
  width breaks M4.W.3. The rule keeps double spacing only.
- The mutant bar was met by the bench additions of the same pass (100% of the
  drawn mutants caught in the passing run).

The chains also changed. A lockup latch was chosen from the launching flop's
edge, so where a chain went from a rising-edge flop of one root to a
falling-edge flop of another, the latch opened on the very edge at which the
next flop captured. The latch is now chosen from the capturing flop's edge
(``flow/lib/scan.tcl``).

Sign-off of the second routed database failed only on ``port_buffers``
(``scan_clk``, which ``buffer_ports`` takes for a clock) and on the reset
crossings of the shift mode, which now have their own ``[[crossing]]`` entry.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - passing route
   * - setup slack, func SS (flow report, tx_clk)
     - +26.9 ps
     - +27.6 ps
   * - hold slack, func FF (sign-off)
     - not reached
     - +4.9 ps
   * - hold slack, shift FF (sign-off)
     - -15.7 ps
     - +4.9 ps
   * - router violations
     - 0
     - 0
   * - DRC markers outside the stock classes
     - 8 (M4.W.3)
     - 0
   * - placed cells, utilization
     - not recorded
     - 12,765, 56.8%
   * - IR drop (VDD, M5 pins)
     - passed, figure not recorded
     - 0.20% (limit 1.0%)
   * - power, workload window
     - 5.39 mW
     - 5.42 mW

The per-lane table, clock insertion and skew and the layout figures of the
passing database, from ``make lane-skew clock-report layout-figures
MEASURE_LEVEL=link_port``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - RX data less clock, worst lane
     - +43.5 ps
     - -18.1 ps
     - 60 ps
   * - RX capture-clock spread
     - 45.8 ps
     - 23.6 ps
     - 80 ps
   * - TX offset from the midpoint, worst lane
     - -26.8 ps
     - -6.9 ps
     - 70 ps
   * - core_clk insertion from the pin
     - 302.3 ps
     - 166.8 ps
     - 350 ps
   * - core_clk skew
     - 58.2 ps
     - 34.6 ps
     - 80 ps
   * - rx_clk insertion
     - 310.5 ps
     - 168.2 ps
     - 350 ps
   * - tx_clk insertion to its pin
     - 376.0 ps
     - 195.0 ps
     - 420 ps

The scan shift simulation of the routed partition (``make scan-sim
LEVEL=link_port``) passed all four chains (636 to 638 flops).

Rebuild at 078fb59
------------------

The partition was rebuilt from its placement with the flow changes made for the
top (delay buffers added in rounds sized from the shortfall, the shift-mode
balance session, setup repair in the shift mode and setup repair that keeps
its buffers) and signed off again: ``SIGNOFF PASS link_port``, 27 checks
passed, the recorded figures within 2% (``record`` 24 of 24). Worst hold at FF
fell from +4.9 ps to +0.4 ps, cell area was 1,947.4 um2, wire length 55,995 um
and power 5.41 mW. The lane table, clock report and layout figures above are
from the database of 5cfd320 and were not measured again on this one.
