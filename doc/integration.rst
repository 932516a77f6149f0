Integration notes
=================

``link_bridge`` is delivered as a hard block in ASAP7 with four ``link_port``
partitions inside. It connects to the chip PLL, the AHB fabric, the run
controller, the scan controller and the IO cells of four FPGA links. Its ports
and registers are specified in the interface specification
(``doc/interface.rst``) and its structure in the design specification
(``doc/spec.rst``).

The outline of release 1.4 is 164.16 x 185.76 um for ``link_bridge`` and
77.76 x 38.88 um for each ``link_port``. Release 1.4 places the partition's
rarely loaded registers behind word-level clock gates, and both outlines are
derived again from the smaller partition. The function and the interfaces are
those of release 1.3. Measured figures below come from run release-1.4, the
``make -k signoff`` build at commit 01cb1c0 from a clean clone
(``runs/release-1.4.rst``, ``runs/signoff.csv``), unless another run is
named. Figures that rest on the SRAM's typical-only model are marked as
estimates.

``link_port`` is signed off in run release-1.4. ``link_bridge`` is not signed
off in release 1.4. Its shift-mode hold at FF into ``u_port2`` misses by
12.2 ps (67 endpoints, from ``rx_data2[26]`` to ``u_port2/rx_data[26]``), and
flat timing across both levels reads -17.1 ps there (84 endpoints). Sign-off's
electrical check of the top is left open. The cause of the hold miss is given
under Clock connection.

Outline and placement
---------------------

The scripts size both dies from the synthesized cell area
(``flow/link_port/floorplan.tcl``, ``flow/link_bridge/floorplan.tcl`` and the
settings in ``flow/<level>/setup.tcl``). W and H below are the partition's
width and height.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Rule in the scripts
     - This release
   * - partition die
     - 2:1, grown from 2 x 1.08 + 0.54 um in steps of 0.54 um (two rows)
       until the core, the die less 1.08 um on each side, holds the
       synthesized cells at 54% (``floorplan_utilization`` 0.540)
     - 77.76 x 38.88 um (core 75.60 x 36.72 um)
   * - top die width
     - 1.08 um margin rounded up to the 0.432 um grid (1.296 um) on each
       side, two partitions, and a gap of at least 6 um on that grid
       (6.048 um)
     - 164.16 um
   * - centre band
     - the synthesized top cells and SRAMs over 0.51, plus the four
       partition footprints, over the core width, less 2 H, and at least one
       SRAM height with its halos, rounded up to 0.54 um
     - 105.84 um
   * - top die height
     - 2 x 1.08 + 2 H + band
     - 185.76 um
   * - partitions
     - ``u_port0`` R0 at (1.296, 145.80), ``u_port1`` R0 at (85.104, 145.80),
       ``u_port2`` MX at (1.296, 1.08), ``u_port3`` MX at (85.104, 1.08), so
       every link edge faces the die edge 1.08 um away
     -
   * - SRAM pairs
     - two 8.36 x 33.6 um macros per destination, ``u_ram0`` MY and
       ``u_ram1`` R0 with their pin edges facing an 11.46 um channel, centred
       in the band at the quarter points of the partitions: x = 20.731
       (destination 0), 59.611 (2), 104.539 (1) and 143.419 um (3), with
       every macro from y = 76.176 to 109.776 um
     -

Pin placement
-------------

Every pin sits on the die edge. Link and partition pins are on M5, 0.024 um
wide and 0.240 um deep. The top's west and east pins are on M4, 0.240 um deep
and 0.024 um wide. Pin centres lie on a 0.048 um grid offset by 0.012 um.

In its own frame ``link_port`` has its link pins on the north edge and its
core-side pins on the south edge. Positions below are for the 77.76 um die.
The link rows are centred on W/4 and 3W/4 with a pitch of (W/2 - 2 um) / 35,
about 1.05 um. The flit pins keep a 0.288 um pitch centred on W/2. The
status, control and test pins stand four M5 tracks (0.192 um) apart, west and
east of the flit pins and 1 um clear of them. The positions move with the die
width as the script computes them.

.. list-table::
   :header-rows: 1
   :widths: 10 52 14 24

   * - Edge
     - Pins, west to east
     - Pitch
     - Centres (x, um)
   * - north
     - ``rx_rst_n``, ``rx_data[0]`` to ``rx_data[15]``, ``rx_frame``,
       ``rx_clk``, ``rx_data[16]`` to ``rx_data[31]``
     - about 1.05 um
     - 1.548 to 37.356 (``rx_clk`` 20.508)
   * - north
     - ``tx_data[0]`` to ``tx_data[15]``, ``tx_clk``, ``tx_frame``,
       ``tx_data[16]`` to ``tx_data[31]``
     - about 1.05 um
     - 40.956 to 75.708 (``tx_clk`` 57.804)
   * - south
     - ``st_lane_offset[0]`` to ``st_lane_offset[65]``, ``st_rx_error[0]`` to
       ``st_rx_error[3]``, ``st_rx_locked``, ``cfg_tx_train``,
       ``cfg_rx_train``, ``core_run``, ``core_rst_n``
     - 0.192 um
     - 4.428 to 18.636
   * - south
     - ``up_valid``, ``up_flit[0]`` to ``up_flit[63]``, ``up_ready``,
       ``core_clk``, ``dn_valid``, ``dn_flit[0]`` to ``dn_flit[63]``,
       ``dn_credit``
     - 0.288 um
     - 19.884 to 57.900 (``core_clk`` 38.892)
   * - south
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - 0.192 um
     - 59.148 to 61.068

At the top, each link pin lies on the die edge straight over the partition pin
that it drives or reads, on its own net, and the west and east columns are
centred on the band (y = 92.88 um at this outline). Mirroring keeps the
west-to-east order of the south partitions.

.. list-table::
   :header-rows: 1
   :widths: 10 54 36

   * - Edge
     - Pins
     - Position (um)
   * - north
     - link 0 (``rx_rst_n0``, ``rx_data0``, ``rx_frame0``, ``rx_clk0``,
       ``tx_data0``, ``tx_clk0``, ``tx_frame0``) over ``u_port0`` and link 1
       over ``u_port1``, in the partition's order
     - x = 1.296 or 85.104 plus the partition pin's x: link 0 from 2.844 to
       77.004, link 1 from 86.652 to 160.812
   * - south
     - link 2 under ``u_port2`` and link 3 under ``u_port3``
     - the x of links 0 and 1
   * - west
     - north to south: ``hclk``, ``hresetn``, ``hsel``, ``haddr[0]`` to
       ``haddr[11]``, ``htrans[0]``, ``htrans[1]``, ``hwrite``, ``hsize[0]``
       to ``hsize[2]``, ``hwdata[0]`` to ``hwdata[31]``, ``hready``,
       ``hrdata[0]`` to ``hrdata[31]``, ``hreadyout``, ``hresp``,
       ``core_clk``, ``core_rst_n``, ``run_tick``, ``run_halt``
     - 92 pins at 0.288 um, y = 105.996 (``hclk``) to 79.788 (``run_halt``),
       ``core_clk`` at 80.652
   * - east
     - north to south: ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - 19 pins at 0.288 um, y = 95.484 to 90.300

Each FPGA link's IO cells should be placed in the same order directly outside
its pins. The exact positions are in the block's LEF.

Clock connection
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Pin
     - Connect to
     - Conditions
   * - ``core_clk``
     - chip PLL output, 1.0 GHz
     - West edge. The constraints allow 30 ps of setup and 8 ps of hold
       uncertainty for its jitter. The falling edge clocks
       ``tx_clk<p>``, so a duty-cycle error at the pin moves every TX lane by
       the same amount against the ``tx_clk`` midpoint.
   * - ``hclk``
     - AHB fabric clock, 250 MHz
     - Asynchronous to ``core_clk``, 100 ps setup uncertainty.
   * - ``rx_clk<p>``
     - IO cell of FPGA ``p``'s forwarded clock
     - Straight from the IO cell, with no chip buffering, and matched outside
       the block to its 33 lanes, so the window of 350 ps on either side of
       each edge holds at the pins.
   * - ``tx_clk<p>``
     - IO cell of the forwarded clock to FPGA ``p``
     - Generated inside the block from ``core_clk``. The IO cells of
       ``tx_clk<p>``, ``tx_data<p>`` and ``tx_frame<p>`` must be matched so the
       window at the block's pins holds at the balls.
   * - ``scan_clk``
     - scan controller, 100 MHz
     - East edge. Used only with ``test_mode`` at 1.

``test_mode`` and ``scan_en`` must be tied or driven to 0 in functional operation.

Each functional clock enters through a root multiplexer beside its pin, which selects
``scan_clk`` under ``test_mode``, and the top drives each partition's
``core_clk`` pin from a branch of its own. The top delays each branch so that
the partition's registers, which lie at the partition's own mean latency behind
its pin, land with the top's registers. The clock stage reads that latency from
the routed partition (``build/link_port/clock_latency.txt``, 153.4 ps at SS in
run release-1.4 against 192.4 ps in release 1.3), so a rebuilt partition needs
a rebuilt top. An AND gate
with its other inputs tied high ahead of each branch buffer trims the falling
edge against the rising edge at the partition pin, and the ECO stage chooses
its flavour on the routed layout. The ``hclk`` tree is delayed to the mean of
the ``core_clk`` registers, and each partition's ``scan_clk`` pin to the top's
registers, since both carry ``scan_clk`` in the shift mode.

In release 1.4 each partition's ``scan_clk`` delay is still set from the
partition's mean ``core_clk`` latency, which the release made 39 ps shorter,
while the shift-mode clock of the RX capture registers did not move. The
chain to ``u_port2/scan_clk`` reaches the pin too late for the RX lanes' hold
arcs, and shift-mode hold at FF misses by 12.2 ps there in run release-1.4
(flat timing -17.1 ps).

Apart from the RX and TX lanes, the port budgets of both levels count from the
mean clock arrival at the level's registers, not from the pin. A chip register that launches or captures
an AHB or run-control signal must therefore be clocked in step with the
block's registers. In the sign-off of run release-1.4 that mean lay 384.9 ps
(SS), 285.5 ps (TT) and 232.0 ps (FF) behind the ``core_clk`` pin and 381.7 ps,
277.6 ps and 217.6 ps behind the ``hclk`` pin.

.. list-table:: Clock trees, run release-1.4 (commit 01cb1c0), SS with FF where given
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Measured
     - Limit
   * - ``core_clk`` insertion, top pin to the latest register
     - 462.3 ps, FF 290.6 ps
     - 600 ps
   * - ``core_clk`` skew across the hierarchy
     - 73.8 ps, FF 72.6 ps
     - 100 ps
   * - ``core_clk`` insertion inside each partition, from its pin
     - 189.9 to 190.5 ps, FF 117.5 to 117.9 ps
     - 350 ps
   * - ``core_clk`` skew inside each partition
     - 61.4 to 62.1 ps, FF 40.3 to 40.6 ps
     - 80 ps
   * - ``rx_clk`` insertion to the capture registers
     - 255.8 to 257.7 ps, FF 144.6 to 145.4 ps
     - 350 ps
   * - RX clock and data paths to each lane's capture registers
     - within 26.6 ps, FF 20.0 ps
     - 60 ps
   * - RX capture-clock spread across a port's lanes
     - 18.5 ps, FF 13.8 ps
     - 80 ps
   * - ``tx_clk`` insertion, partition ``core_clk`` pin to its ``tx_clk``
       pin
     - 266.1 to 268.6 ps, FF 143.1 to 144.6 ps
     - 420 ps
   * - TX transitions from the midpoint between ``tx_clk`` edges
     - within 17.8 ps, FF 10.3 ps
     - 70 ps

The partition figures are those of the four instances in the top's clock
report of the run, and the lane figures come from
``runs/lane_skew_release_1.4.txt``.

Port timing budgets
-------------------

The budgets are in ``constraints/<level>.func.sdc`` and
``constraints/<level>.shift.sdc`` and are held by the ``[[timing.port]]``
tables of ``signoff/link_port.toml``, ``signoff/link_port.limits.toml`` and
``signoff/link_bridge.limits.toml``. RX and TX lanes are timed at the pins
against their forwarded clock on both edges. All other budgets count from the
mean clock arrival at the level's registers. Delays are outside the block.

.. list-table:: link_bridge
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Clock
     - Min and max (ps)
     - Derivation
   * - ``rx_data<p>``, ``rx_frame<p>``, input
     - ``rx_clk<p>``, both edges, at the pin
     - 350, 650
     - data valid from 350 ps before to 350 ps after each edge, so up to
       1,000 - 350 after the edge before it
   * - ``tx_data<p>``, ``tx_frame<p>``, output
     - ``tx_clk<p>``, both edges, at the pin
     - -430, 430
     - each transition within 70 ps of the midpoint, so 500 - 70 either
       side of each edge
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, input
     - ``hclk``
     - 0, 1,800
     - requirement, leaving 2.2 ns of the 4 ns cycle inside
   * - ``hrdata``, ``hreadyout``, ``hresp``, output
     - ``hclk``
     - 0, 1,600
     - requirement, leaving 2.4 ns inside
   * - ``run_tick``, ``run_halt``, input
     - ``core_clk``
     - 0, 450
     - requirement
   * - ``scan_in``, input, and ``scan_out``, output, functional mode
     - ``core_clk``
     - 25, 300 and 0, 200
     - the partition's core-side budgets
   * - every port, shift mode
     - ``scan_clk``
     - 0, 3,000
     - 3 ns of the 10 ns period outside
   * - ``core_rst_n``, ``hresetn``, ``rx_rst_n<p>``
     -
     - maximum delay 1,000 (shift 10,000), no hold
     - asynchronous assertion reaches every synchronizer within one core
       cycle

.. list-table:: link_port, core side
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Clock
     - Min and max (ps)
     - Derivation
   * - ``up_ready``, ``dn_valid``, ``dn_flit``, ``core_run``,
       ``cfg_rx_train``, ``cfg_tx_train``, ``scan_in``, input
     - ``core_clk``
     - 25, 300
     - from the top's output registers in the band: clock-to-output 65 +
       wire and two buffers 100 + skew 100 = 265, taken as 300. The minimum
       is the clock-to-output at FF, 29, taken as 25
   * - ``up_valid``, ``up_flit``, ``dn_credit``, ``st_rx_locked``,
       ``st_rx_error``, ``st_lane_offset``, ``scan_out``, output
     - ``core_clk``
     - 0, 200
     - into the top's input registers under the pins: buffer 46 + wire 10 +
       setup 28 + skew 100 = 184, taken as 200. Minimum 0, because the top
       repairs hold on its side of every boundary net
   * - RX and TX lanes, shift mode and resets
     -
     -
     - as at the top

The register figures are SS values of the kit (clock-to-output 65 ps, setup
28 ps, ``BUFx4`` 46 ps). The 100 ps is the ``core_clk`` skew limit across the
hierarchy, counted on setup only. A core-side output thus has 1,000 - 200 - 30 =
770 ps inside the partition and an input 700 - 30 = 670 ps, where 30 ps is the
setup uncertainty. The design specification (Timing budgets) derives the DDR
capture and TX launch windows. The loads are 4 fF on the TX lanes and
``tx_clk`` and 2 fF on every other output. Clocks and RX lanes are driven by a
``BUFx4``, and every other input by a ``BUFx2``.

In run release-1.4 the partition meets every budget in both modes at SS, TT
and FF. It reads setup 0.0 ps (latch borrowing) and hold +5.9 ps (FF). The
top, timed through the partitions' views, reads setup +8.7 ps (SS) and
functional hold +1.4 ps (FF), but misses shift-mode hold at FF into
``u_port2`` by 12.2 ps (``runs/signoff.csv``). Flat timing across both levels
reads the same setup and functional hold and -17.1 ps of shift-mode hold at
FF. Flat figures for the TX lanes alone were last recorded in run
release-1.2c (+14.8 ps of setup and +24.6 ps of hold at SS). Through the
partitions' Liberty views, whose arcs from ``core_clk`` to ``tx_data`` and to
``tx_clk`` take the derate with no credit for the clock spine that they
share, the TX lanes keep +11.6 ps (SS), +10.1 ps (TT) and +6.9 ps (FF) of
setup and +13.1 ps (SS), +38.0 ps (TT) and above +41.2 ps (FF) of hold, so
chip-level timing through the views shows the TX window about 25 ps wide at
SS. Hold through the views reads better than the partition's own timing on
paths into partition inputs, and Hand-off views gives the margin that the
chip must keep on them.

Reset connection and order
--------------------------

``core_rst_n``, ``hresetn`` and each ``rx_rst_n<p>`` are asynchronous active-low
inputs with their own synchronizers inside. Each must stay low for at least 8
cycles of its clock, with the clock running. ``rx_rst_n<p>`` belongs to link
``p`` and is normally driven from the FPGA's side of the link, so that the FPGA
can restart its receive path without a chip reset. At power-up the block is
started in this order.

#. All resets are asserted together while ``core_clk`` and ``hclk`` run and
   each FPGA runs its ``rx_clk<p>``.
#. The resets are released in any order. An AHB transfer gets an ERROR
   response until two ``hclk`` edges after both ``hresetn`` and
   ``core_rst_n`` have risen.
#. Each partition holds its RX FIFO write side for 128 core cycles after
   ``core_rst_n`` has been released in the core domain and restarts
   ``tx_clk<p>`` 16 core cycles later. Each FPGA holds 16 credits from the
   first ``tx_clk<p>`` edge.
#. With ``run_halt`` at 1, software writes ``RATIO<x>`` of every domain in
   use.
#. Software sets ``cfg_tx_train`` in ``LINK_CTRL`` while the FPGA's receive
   side trains, and ``cfg_rx_train`` while the FPGA sends the training
   pattern. Once ``LINK_STATUS`` shows ``st_rx_locked`` the FPGA stops the
   pattern, and software clears ``cfg_rx_train`` at least 8 link cycles
   later, and ``cfg_tx_train`` once the FPGA's receive side has trained. The
   port then takes flits.
#. The FPGAs start sending, and the run controller lowers ``run_halt`` and
   ticks.

In operation each reset may also be asserted alone, with the effect that the
interface specification (Resets) gives. A core reset is a link reset of every
port with the same 128 + 16 cycle restart and keeps the training results, so
the links run again without training unless RX training was in progress. An
RX reset needs the port to be trained again. ``hresetn`` resets only the AHB
side.

Run control
-----------

``run_tick`` and ``run_halt`` come from the run controller on ``core_clk`` and
arrive at most 450 ps after the mean ``core_clk`` edge at the block's
registers. Their meaning and the tick spacing rule that the run controller
must meet are given in the interface specification.

Power
-----

The block is fed at its M7 straps for VDD and VSS. The chip grid connects to
every M7 strap of the block. The straps run north to south over the whole
core in VDD and VSS pairs, 0.544 um wide and 0.256 um apart, every 10.8 um.
Inside, M6 straps (0.288 um, every 4.32 um) join the M5 straps of the top and
the M5 supply pins of the partitions, and M1 and M2 rails feed the cells. The
SRAMs are joined from M5 onto their M4 pins.

The IR-drop limit of 3% per rail is shared between the levels, because their
drops add. The drop of the chip grid up to the M7 straps comes on top of it.
The top's analysis counts each partition at its own 2.767 mW and each SRAM
at 2.5 mW above its typical-only model, so its figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - Level
     - Share
     - Drop counted
     - Measured (static, worse rail)
   * - ``link_port``
     - 1.0%
     - its own grid, from its M5 supply pins to its cells
     - 0.25% (1.74 mV), VSS (sign-off of run release-1.4)
   * - ``link_bridge``
     - 2.0%
     - from the M7 straps through M6 to the partitions' M5 pins, the top's
       cells and the SRAMs
     - 1.34% (9.36 mV), VDD, estimate (sign-off of run release-1.4)

Power was measured at TT with the routed netlists and extracted parasitics.
Full load is the bench's workload window (1,725.5 to 6,325.5 ns), in which
every port takes and sends one flit every two core cycles. Idle is its halted
window (6,858.5 to 8,858.5 ns) with 66 flits pending and the forwarded clocks
running. All figures are estimates, because the SRAMs' power and the
activity around them rest on the SRAM's typical-only model.

.. list-table:: Power, run release-1.4 (commit 01cb1c0), estimates
   :header-rows: 1
   :widths: 50 18 18 14

   * - Part
     - Full load
     - Idle
     - Source
   * - standard cells of both levels (``make idle-power``)
     - 24.549 mW
     - 2.260 mW (9.21%)
     - ``runs/idle_power_release_1.4.txt``
   * - the top's own standard cells (``make idle-power``)
     - 13.415 mW
     - 0.818 mW
     - ``runs/idle_power_release_1.4.txt``
   * - each partition's standard cells (``make idle-power``)
     - 2.771 to 2.792 mW
     - 0.359 to 0.363 mW
     - ``runs/idle_power_release_1.4.txt``
   * - whole block, SRAMs and partitions included (sign-off power check)
     - 88.69 mW
     - not measured
     - ``runs/signoff.csv``
   * - each partition (sign-off power check)
     - 2.767 mW
     - not measured
     - ``runs/signoff.csv``
   * - the top's own cells and SRAMs (sign-off power check)
     - 77.62 mW
     - not measured
     - the whole block less the four partitions

Sign-off counts each SRAM at 2.5 mW above its typical-only model in the
whole block and in the top's own figure. The SRAM clocks are gated in the
idle state. The SRAMs' own Liberty power, which ``make idle-power`` reports
beside the ratio and leaves out of it, was 44.160 mW at full load and
1.031 mW idle. Their draw beyond that model was not measured. Clock power
was 8.911 mW of the full load and 1.341 mW of the idle figure.
``runs/power_breakdown_release_1.4.txt`` splits the full load by level, group
and unit.

Routing layers and blockages
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``link_port``
     - ``link_bridge``
   * - signal routing
     - M2 to M5
     - M2 to M7, with only M6 and M7 over the partitions
   * - clock routing
     - M4 and M5
     - M4 to M7
   * - clock trunks
     - roots, gated roots and ``tx_spine`` at double spacing
     - roots, gated root, ``hclk`` root, and the trunk and branches to the
       partitions at double spacing
   * - supply
     - M1 and M2 rails, M5 straps (0.12 um, every 4.32 um), which are the
       supply pins
     - M1 and M2 rails, M5, M6 and M7 straps, the M7 straps being the supply
       pins
   * - blockages
     - none inside. Its abstract blocks M1 to M5 over the die except a
       1.08 um strip at the west and east ends
     - the partition footprints on M1 to M5, a 1.08 um halo around each SRAM,
       and a 1.08 um placement blockage along each SRAM's pin edge
   * - channels (run release-1.4)
     -
     - 6.05 um between the west and east partitions, 11.46 um inside each
       SRAM pair

Both levels hold back a quarter of each routing layer for the detailed router.
The block uses M1 to M7, and the chip may route only above M7 over it.

Scan
----

The block has 8 scan chains, chain ``k`` from ``scan_in[k]`` to
``scan_out[k]``. In shift mode (``test_mode`` and ``scan_en`` at 1) every
register is clocked by ``scan_clk`` through the clock muxes at the roots.
Every chain begins and ends on a rising-edge register, and lockup latches join
segments of different clock roots, so the scan ports are timed on the rising
edge of ``scan_clk`` only. Which partition chains and top registers each chain
holds is given in the design specification (Scan), and the chain lengths are in
the flow's scan report. The reset synchronizers are not in the chains.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Mode
   * - ``constraints/link_bridge.func.sdc``
     - functional, all clocks
   * - ``constraints/link_bridge.shift.sdc``
     - scan shift, ``scan_clk`` only
   * - ``constraints/link_port.func.sdc``
     - functional, partition level
   * - ``constraints/link_port.shift.sdc``
     - scan shift, partition level

The constraints use ps and fF. ``core_clk``, ``rx_clk<p>``, ``hclk`` and
``scan_clk`` are declared at their pins, and ``tx_clk<p>`` as a generated clock at
its pin, ``core_clk`` divided by 2 from its falling edges. Paths between
asynchronous clocks end at two-flop synchronizers, at the Gray-coded FIFO
pointers, or at data that are read only after a synchronized pointer or flag.
They carry a maximum delay of one core cycle without clock latency and no hold
check. The reset inputs carry the same bound. The chip's own constraints should
use the same clock names.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``, with
one folder for ``link_port`` and one for ``link_bridge``, and lists them in
``build/handoff/manifest.txt``. Its prerequisites are the routed views, so make
first builds any that are missing or out of date. Nothing under ``build/`` is
committed. Release 1.1 took the partition's views from its ECO'd database and
the top's GDS from the released top streamed with that partition. From release
1.2 on, the RTL carries that fix and every view comes from the release build.
``HANDOFF_ECO`` names an ECO's build folders when one is handed off, and the
manifest then notes each of its views as ``eco``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File in ``build/handoff/<level>/``
     - Built by
   * - GDS
     - ``<level>.gds``
     - KLayout, from the routed DEF and the kit's cell GDS
       (``build/<level>/final.gds``). The top's GDS contains the partition's.
   * - LEF
     - ``<level>.lef``
     - ``flow/stages/abstract.tcl``, from the routed database
       (``build/<level>/<level>.lef``)
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``flow/stages/abstract.tcl``, from the routed database and its SPEF, in
       one session per corner (``build/<level>/<level>_<corner>.lib``)
   * - netlist
     - ``<level>.v``
     - ``flow/stages/final.tcl``, without fill and tap cells
       (``build/<level>/final.v``). The top's netlist instantiates
       ``link_port`` and ``fakeregfile_128x64`` as cells.
   * - SPEF
     - ``<level>.spef``
     - OpenRCX in ``flow/stages/final.tcl`` (``build/<level>/final.spef``)
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - copied from ``constraints/``

The Liberty corners are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Corner
     - Conditions
     - Checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold, both modes
   * - FF
     - 0.77 V, 0 C
     - hold, both modes
   * - TT
     - 0.70 V, 25 C
     - typical timing. Sign-off times it as well, but the specification sets
       no target at TT.

Each Liberty view is written from the functional SDC with ``test_mode``,
``scan_en`` and ``scan_clk`` left free and ``scan_clk`` declared as a 10 ns
clock, so it holds the arcs of both modes. The chip's constraints select the
mode by case analysis on ``test_mode`` and ``scan_en``, as the SDC files do. The
forwarded clocks are outputs timed from the falling edge of ``core_clk`` (and
of ``scan_clk``), not generated clocks, so the chip must declare ``tx_clk<p>`` at
its pin as ``constraints/link_bridge.func.sdc`` does. The models carry no on-chip
variation derate, and the chip applies its own. The clock ports take no driving
cell in the models, because the level above drives them with its own tree.
``scan_clk``, which becomes a clock only after the SDC is read, is listed with
them in ``flow/stages/abstract.tcl``.

The setup and hold (check) arcs of the partition's views are written without
the partition's 5% OCV derate, because the tool's timing-model writer sets
every derate aside while it builds the model, and the chip's derate does not
reach check arcs. Hold into a partition input therefore reads better through
the views than in the derated partition. Traced on the layouts of release 1.3
(``runs/release-1.4.rst``, Flat against the views), the difference is 6.6 to
13.1 ps at FF and 12.2 to 23.9 ps at SS, and 17.2 ps (FF) and 31.4 ps (SS) on
``scan_en``. Chip timing through the views must keep the hold margin below on
every path into a partition input, or the partitions must be timed flat with
their netlists and SPEF (``make flat-timing``).

.. list-table:: Hold margin on view-timed paths into partition inputs
   :header-rows: 1
   :widths: 40 30 30

   * - Partition input
     - FF
     - SS
   * - ``scan_en``
     - 19 ps
     - 33 ps
   * - every other input
     - 15 ps
     - 26 ps

The kit's extraction rules (``rcx_patterns.rules``) hold one RC model, so each
level has one SPEF, and it serves SS, TT and FF alike. The corners differ only
in the cells' Liberty. The top's SPEF covers its own nets up to the partition
pins. For flat timing, the partition's SPEF is read once for each instance
(``read_spef -path u_port<p>``), as ``make flat-timing`` does. ``make handoff``
fails if the rules ever hold more than one model.

``fakeregfile_128x64`` has a typical Liberty model only, which every corner
reads, so timing through the SRAMs is an estimate at every corner. This
applies to the top's Liberty views and to any timing of the top with its SPEF,
and the manifest marks these files ``estimate``. The partition's views contain
no SRAM.

The SDC files source ``/opt/signoff/sdc.tcl``, which places the port budgets at
the mean clock arrival of the level's registers, so the tool that reads them
needs that file.

The manifest lists every file with its level, kind, corner or mode, size and
MD5 sum, together with the commit of the checkout (``git rev-parse HEAD``) and
its uncommitted changes. ``make handoff`` fails on a missing or empty view and
then leaves no manifest. ``HANDOFF_DIR`` sets the output folder.
``HANDOFF_BUILD_DIR`` takes the views from another build folder as they are,
without prerequisites, so that make rebuilds nothing. The manifest then states
that the commit is the checkout's and that the build may come from another.

The per-lane skew table of the four ports (RX and TX at both corners) and the
measured idle power ratio come from ``make lane-skew`` and ``make idle-power``.
``make handoff`` does not gather them; ``make release-tables`` copies those of
a ``make -k signoff`` build into ``runs/lane_skew.txt`` and
``runs/idle_power.txt``, with the run and commit named.

Obligations of the FPGA designs
-------------------------------

The FPGA designs on the four links must follow the obligations that the
interface specification gives, which are binding. In summary:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Subject
     - Obligation
   * - credits
     - The FPGA has at most 16 flits in its port's RX FIFO and capture
       pipeline. It holds 16 credits when a link reset ends (the first
       ``tx_clk<p>`` edge after a core reset, or the release of
       ``rx_rst_n<p>``), spends one per flit and gets one back with each
       credit bit in the falling-edge UI of the TX frame lane.
   * - link active
     - The FPGA raises link active at least 4 link cycles before the first
       flit after an idle period and keeps it high until its last flit.
   * - receive
     - The FPGA takes one flit in every link cycle. The bridge has no flow
       control towards it.
   * - link restart
     - After a core reset the FPGA detects the stopped ``tx_clk<p>`` within 8
       link cycles (16 ns), stops sending and flushes its output pipeline
       within 32 link cycles (64 ns) of the last ``tx_clk<p>`` edge, and
       resumes with full credits when ``tx_clk<p>`` restarts. It keeps
       the flit of the link cycle at the last edge, which the bridge sends
       whole from release 1.1 on.
   * - training
     - After an RX reset the FPGA sends the training pattern until software
       has seen ``st_rx_locked``, then idle lanes, and raises link active only
       after the ``LINK_CTRL`` write that clears ``cfg_rx_train`` has
       completed. Its receive side trains on the
       bridge's TX pattern while ``cfg_tx_train`` is 1.
   * - ``rx_clk<p>``
     - runs whenever ``rx_rst_n<p>`` is released, and for at least 8 of its
       cycles while ``rx_rst_n<p>`` is asserted.
   * - virtual time
     - Each FPGA keeps its own copy of every destination domain's virtual
       time by the same tick, halt and ratio rule, stamps each flit with it,
       and changes ratios only while halted. For one destination and domain,
       every flit stamped ``s`` reaches the bridge before any flit stamped
       ``s + 2``.
