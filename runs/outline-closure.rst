Closure at the specified utilization
====================================

The outlines of commit 525486d were sized at 55% of the synthesized area
(partition) and left the top's band loose: routed cells, taps and SRAMs came
to 56.78% of the partition's core and 52.95% of the top's core outside the
partitions, against targets of 60% and 54%. The specification reads
utilization as the density that each outline is sized for, and the layout
figures script accepts a measured figure only within one step of the
outline's grid of its target (two rows of the partition die, +-1.50 points;
two rows of the top's band, +-0.29 points).

Derivation of the settings
--------------------------

Each level's floorplan setting divides the synthesized area without taps,
which is what the sizing in ``flow/lib/floorplan.tcl`` sees, by the target
scaled with the routed-to-synthesized area ratio of the 525486d build
(``doc/spec.rst``, Floorplan):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized (um2)
     - routed (um2)
     - ratio
     - setting
     - outline
   * - ``link_port``
     - 1,864 (cells)
     - 1,963 (cells and taps)
     - 1.053
     - 60% / 1.053 = 0.570
     - 84.24 x 42.12 um (3,548.2 um2); was 86.40 x 43.20 um (3,732.5 um2)
   * - ``link_bridge``
     - 9,166 (cells and SRAMs)
     - 9,524 (cells, taps and SRAMs)
     - 1.039
     - 54% / 1.039 = 0.520
     - band 97.74 um, die 177.12 x 184.14 um (32,614.9 um2); was 181.44 x
       185.76 um (33,704.3 um2)

The first top setting, 0.527, gave a band of 96.66 um; it had been derived
from the cell area with taps, which the sizing does not count.

Partition: placement density
----------------------------

Built at the new outline with the placement density of 0.70, the partition
routed and signed off, but its picture still showed the strip along the east
edge under the TX pins that the 525486d layout had: global placement packed
the cells towards the west at a local density of 0.70, while the average is
53% at global placement. The density is now 0.63, a little above that
average (``flow/link_port/setup.tcl``). The rebuilt partition
(``make -k signoff`` at commit a013e7b, below) spreads its cells over all but
the north-east corner, where the TX launch flops and the TX spine stand
alone under the TX pins (``runs/images/link_port_place.png``). Its stages:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - worst setup slack, SS (ps)
   * - global placement
     - 53.1%
     - core_clk +251.2, tx_clk -61.7 (ideal clocks)
   * - placement
     - 55.7%
     - core_clk +250.6, tx_clk -66.9 (ideal clocks)
   * - clock tree and repair
     - 59.8%
     - met
   * - global route
     - 59.8%, no overflow
     - core_clk +166.1, tx_clk +20.8
   * - final, extracted
     - 59.8%, router violations 0
     - core_clk +176.7, tx_clk +23.6

The TX figure at placement is against ideal clocks; the forwarded clock's
tree and the TX trim bring it to its window after the tree, as on every
earlier build (``runs/trial-placement.rst``).

Top
---

A first build of the top at the new outline was cut off in its clock tree
stage when its machine was shut down; up to there its figures equal those of
the run below (51.5% at global placement, 52.0% and core_clk -6.9 ps at
placement, against -4.4 ps on the 525486d layout).

Run make-signoff at commit a013e7b
----------------------------------

``make -k signoff NUM_THREADS=8`` in a fresh clone of commit a013e7b, with an
empty ``build/``. The top's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization outside the partitions
     - worst setup slack, SS (ps)
   * - global placement
     - 51.5%
     - core_clk -69.2, tx_clk -35.9 (ideal clocks)
   * - placement
     - 52.0%
     - core_clk -6.9, tx_clk -35.9 (ideal clocks)
   * - clock tree, balanced and trimmed, then repaired (FF hold, SS setup
       and hold)
     - 53.8%
     - core_clk +10.0, tx_clk +8.9 to +11.2
   * - hold repair in the shift mode (661 buffers at FF)
     - 54.0%
     - not repaired for setup in this mode
   * - global route, before and after repair; no overflow
     - 54.0%
     - core_clk -41.7 before, +10.0 after; tx_clk +4.1 to +8.4 before,
       +8.9 to +11.2 after
   * - detailed route (2,262 s), 0 violations; ECO (750 swaps at SS, 5 and 3
       at FF)
     - 54.0%
     - core_clk +5.6, tx_clk +2.5 to +6.2

``SIGNOFF PASS link_port: 26 passed``: the partition at 84.24 x 42.12 um
(3,548.2 um2), utilization 59.85%, setup 0.0 ps (latch borrowing), hold
+2.97 ps at FF, IR drop 0.18%, DRC and LVS clean.

The top failed on hold alone, besides the link ports' ``tool:`` row:

.. code-block:: none

   FAIL  slack        38 of 42 items passed, 242 s
           fail hold/func/FF: -0.001337 ns (at least 0), u_rb0/write_data_q[10]_reg/QN to u_run_control/halt_q_reg/SI; 1 of 14644 endpoints miss, by 0.001337 ns in all
           fail hold/shift/SS: -0.036764 ns (at least 0), scan_in[5] to u_port1/scan_in[1]; 7 of 21193 endpoints miss, by 0.1199 ns in all
           fail hold/shift/TT: -0.012694 ns (at least 0), scan_in[5] to u_port1/scan_in[1]; 4 of 21193 endpoints miss, by 0.02504 ns in all
           fail hold/shift/FF: -0.001337 ns (at least 0), u_rb0/write_data_q[10]_reg/QN to u_run_control/halt_q_reg/SI; 1 of 21193 endpoints miss, by 0.001337 ns in all
   SIGNOFF FAIL link_bridge (not signed off): 26 passed; failed: slack; open: electrical

Every other check passed, ``goals`` (both outlines), ``drc``, ``levels``
and ``ir`` among them. The run took 3 h 19 min, shared for an hour with a CI
run and path studies. The project's scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-sim``
     - pass at both levels; the top's longest chain 2,093 flops against a
       mean of 2,090.5
   * - ``make four-state``
     - pass, 0 of 16 outputs unknown on RTL and netlist
   * - ``make flat-timing``
     - fails on hold: SS shift -18.4 ps (``scan_in[5]`` to
       ``u_port1/u_rx_output/up_flit_q[36]_reg/SI``, five endpoints), FF
       func -1.3 ps (``u_run_control/halt_q_reg/SI``), FF shift -1.8 ps
       (``scan_in[6]``, three endpoints); setup +5.6 ps (core_clk, SS), TX
       lanes +13.1 to +16.5 ps of setup and +25.7 to +28.6 ps of hold at SS
   * - ``make lane-skew``
     - pass: RX within 39.5 ps (SS) and 21.2 ps (FF), spread 39.9 and
       19.5 ps, TX within 16.7 ps (SS) and 12.1 ps (FF) of the midpoint
   * - ``make clock-report``
     - pass: core_clk 573.9 ps from the top pin (SS), skew across the
       hierarchy 96.8 ps (SS) and 80.4 ps (FF) against 100 ps; in each
       partition core_clk 300.4 to 301.2 ps with 75.8 to 76.3 ps of skew
       (limit 80), rx_clk 308.2 to 309.6 ps, tx_clk 354.7 to 355.4 ps
   * - ``make layout-figures``
     - pass: 59.85% (60 +-1.63) and 54.05% (54 +-0.29), SLVT 1.0%
   * - ``make idle-power``
     - pass, 5.94%
   * - ``make handoff``
     - pass, 18 files and the manifest

Skew grew at the new outline: 76 ps inside a partition where the 525486d
layout had 57 ps, and 96.8 ps across the hierarchy where it had 60.9 ps. Both
stay inside their limits, with 4 and 3 ps to spare. The partition's registers
now spread over the whole core, which lengthens its tree; how much of the
growth across the hierarchy comes from that was not traced.

Diagnosis. The repair sessions after the clock tree and after global routing
time placement parasitics, and both paths were met there:

- ``scan_in[5]`` to ``u_port1/scan_in[1]``: with the balanced chains of
  commit 0a05d5f each ``scan_in`` port drives a partition's ``scan_in`` pin
  directly. The partition's view asks 210.8 ps of hold there after its
  ``scan_clk`` pin, which the top reaches through a chain of 20 delay
  buffers. The repair read +20.1 ps: placement parasitics put the SS arrival
  at the ports' reference register 41 ps later than extraction (693.1 against
  651.7 ps) and the port's wire 17 ps slower (42.7 against 25.3 ps). The
  10 ps of extra input margin that the repair gave these ports came from the
  earlier chain plan, where they met top registers.
- ``u_run_control/halt_q_reg/SI``: the register sits on the tree builder's
  register branch of ``core_clk`` (``clkbuf_regs_0_core_clk`` behind eleven
  delay buffers), which clocks 23 registers, run control, the request and
  reset synchronizers and eight lockup latches, about 60 ps after the gated
  tree that launches their inputs. At FF the estimate put the launch clock
  12 ps late and the capture clock 8 ps early: +18.8 ps estimated, -1.3 ps
  after extraction, which the ECO's flavour swaps could not mend (two hold
  buffers and the launching register were already in the slowest flavour).
  Over the 2,780 hold endpoints within 40 ps at FF, the estimate lay within
  11 ps of the extracted slack for 99.9% of them; the largest differences, 10
  to 14 ps besides this one, were all at registers of that branch.

Fix (commit cf7fea5), in the top's repair sessions only: 70 ps of hold margin
on the ``scan_in`` ports' paths (10 ps and the 57 ps between estimate and
sign-off), and a hold uncertainty of 23 ps (the SDC's 8 ps and 15 ps more) at
the clock pins of the 23 registers below ``clkbuf_regs_0_core_clk``,
found by tracing that instance's tree in ``flow/stages/repair.tcl``. With
that uncertainty the estimate reads +3.8 ps on the failing path, so repair
adds about 6 ps there. A wider hold margin everywhere was not taken: 2,735
endpoints at FF lie between 10 and 20 ps of estimated hold slack, and the
top's utilization has 0.29 points (51 um2) of room.

Rebuild at commit cf7fea5, stopped
----------------------------------

A ``make -k signoff`` of commit cf7fea5 in a fresh clone rebuilt the
partition byte for byte (``final.odb``, netlist and Liberty views equal to
those of a013e7b; the SPEF and GDS differ in their dates) and signed it off
again. At the top, the session with the 23 ps uncertainty added 23 hold
buffers at FF (1,571 against 1,548), but the last repair session, hold in the
shift mode at SS, found the four ``scan_in`` paths into ``u_port1`` short by
21.1 to 49.3 ps with the 70 ps margin and inserted nothing:

.. code-block:: none

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each ``scan_in`` port now drives a partition pin and nothing else, and
placement sets such nets dont_touch, so that the link lanes keep the port
buffers of the partition alone; a dont_touch net takes no hold buffer. The run
was stopped in detailed routing. Commit 3796303 leaves the ``scan_in`` ports
out of that rule (``flow/stages/place.tcl``), so they get a port buffer at
placement and the repair sessions can delay them.


Run at commit 30f94ac
---------------------

``make -k signoff`` in a fresh clone of commit 30f94ac (run release-1.0,
``runs/release-1.0.rst``) built the partition again, with every recorded
figure equal to that of a013e7b, and the top with both fixes. Placement now
buffers each ``scan_in`` port, so those nets are no longer dont_touch and the
repair sessions could delay them (``scan_in[5]`` now drives the hold buffer
``hold11974``), and the FF session with the 23 ps uncertainty inserted 1,571
hold buffers, as in the stopped rebuild. After routing, the ECO stage read a
worst hold of -0.3 ps at FF and mended it with one swap:

.. code-block:: none

   eco: round 1, 1 paths within 2.0 ps of hold, 1 cells swapped, worst setup 2.6 ps, worst hold 6.8 ps
   eco: round 3, 5 paths within 5.0 ps of setup, 17 cells swapped, worst setup 4.0 ps, worst hold 1.4 ps

Sign-off agreed with it:

.. code-block:: none

   OPEN  electrical   12 of 13 items passed, 136 s
   PASS  slack        42 of 42 items passed, 138 s
   SIGNOFF OPEN link_bridge (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - a013e7b
     - 30f94ac
   * - hold, shift SS
     - -36.8 ps, ``scan_in[5]`` to ``u_port1/scan_in[1]``
     - +22.6 ps, ``haddr[3]`` to ``u_ahb/address_q[3]_reg/D``
   * - hold, FF
     - -1.3 ps, into ``u_run_control/halt_q_reg/SI``
     - +6.8 ps, into an SRAM data input (estimate)
   * - hold, TX outputs, SS
     - met
     - +1.4 ps, ``tx_frame3``
   * - setup, worst
     - +2.1 ps (TT)
     - +2.2 ps (TT), TX output
   * - flat timing, hold
     - -18.4 ps (shift SS), -1.8 ps (shift FF), -1.3 ps (func FF)
     - +2.8 ps (FF, both modes)
   * - core_clk skew across the hierarchy, SS
     - 96.8 ps
     - 98.0 ps
   * - top utilization, cells
     - 54.05%, 55,369
     - 54.07%, 55,424

The ``electrical`` item that stays open is the link ports' ``tool:`` row. It
now lists 272 ports, 68 a partition, where the layout of a013e7b gave 276:
the four ``scan_in`` ports that met a partition pin have port buffers since
3796303. Every own script passed on this layout. The skew across the
hierarchy grew by 1.2 ps to 98.0 ps against the limit of 100 ps, which
leaves the top's clock tree little room for any later change.
