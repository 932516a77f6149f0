Design review
=============

Each row is a fault of the link bridge design that a concrete case showed before
the RTL was written, with its severity, its fix and the test or run that covers
it. Rows R1 to R11 were found in the first design, rows S1 to S6 in the design
after those fixes, rows T1 and T2 in the laid-out design, rows C1 to C11 in
the clock plan of release 1.2 (``doc/spec.rst``, Clock budget), and rows W1 to
W4 in the word-level clock gates of release 1.3 (``doc/spec.rst``, Word-level
clock gates), rows P1 to P5 in the partition's word gates of release 1.4
(``doc/spec.rst``, Word gates in the partition), rows V1 to V4 in the reset
synchronizers and the release buffer's rule B of release 1.5 (``doc/spec.rst``,
Resets and Append and pop pipeline), and rows A1 to A3 in the register access
path of release 1.6 (``doc/spec.rst``, AHB slave and register block), each read
against the requirements alone. Every fix is part of the interface specification and
the design specification.

Bench runs are runs of ``tb/link_bridge_tb.sv`` selected by ``+test=<name>``,
the twelve listed in ``designs/link_bridge.json``, all of which pass. The
Murphi models are ``model/link_protocol.m`` and ``model/release_pipeline.m``,
run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With eligibility registered from the head stamp, a list picked at ``k`` is
       read at ``k+1``, reloaded at ``k+2`` and seen eligible at ``k+3``. One
       domain streaming to one destination gets one flit every 3 cycles, 21
       Gb/s instead of 32.
     - serious
     - Eligibility of a new head is computed from the append or the read word
       and loaded with the head, so a list picked at ``k`` can be picked again
       at ``k+2``.
     - bench runs ``stream_one_domain`` (``stream_interval_cycles`` 2.000,
       every backlog gap 2 cycles) and ``workload`` (``flit_interval_cycles``
       2.000), model ``release_pipeline.m``
   * - R2
     - A one-entry list is popped while a flit is appended to it. The pop
       empties the list while the link goes into the popped entry, or reads the
       entry at the edge of its link write. The new flit is never released and
       its entry leaks until the buffer fills.
     - serious
     - Interlocks A, B and D of the append and pop pipeline.
     - bench runs ``backlog_order`` (append and pop windows, buffers empty at
       the end) and ``contention`` (buffer filled and drained), model
       ``release_pipeline.m``
   * - R3
     - Under backlog a source's flit stamped ``s+1`` in the odd list leaves
       before its flit stamped ``s`` in the even list, reversing two pointer
       updates of one FIFO.
     - serious
     - Between the two lists of one domain the older stamp goes first. Round
       robin applies only across domains.
     - bench run ``backlog_order`` (per-source order at every destination)
   * - R4
     - At a halt, a flit crossing the partition boundary meets a shut gate. A
       frozen ``up_ready`` of 1 drops the flit, or a ``dn_valid`` reaches a gated
       partition register and its TX credit never returns.
     - serious
     - Inputs to a gated domain are registered on the ungated branch or held
       until taken. ``up_ready`` is low while the top is shut, ``up_valid`` and
       spent TX credits open the top, and the top drives each partition's
       ``core_run`` two cycles ahead of ``dn_valid``.
     - bench run ``halt_offsets`` (halt at every cycle offset around a boundary
       crossing, with scoreboard and credit assertions)
   * - R5
     - ``core_rst_n`` pulsed while halted and idle. The gated phase counters see
       no edge and keep ``V``, and with the RX gate shut the FIFO write pointer
       keeps its value, so stale entries are read with extra credits.
     - serious
     - Each domain's synchronized reset is a term of every gate enable in that
       domain. Resets last at least 8 cycles of their clock.
     - bench run ``reset_idle`` (each reset alone while halted and idle and with
       the RX gate shut, then ``V``, FIFOs and credits checked)
   * - R6
     - A core reset alone discards flits in flight without their credits, and
       the FPGA is left short of credits for good.
     - serious
     - A core reset is a link reset. ``tx_clk`` stops and restarts only after
       the RX FIFO write side leaves reset, and the FPGA then holds full
       credits. An RX reset clears owed credits.
     - bench run ``reset_traffic`` (core reset and each RX reset in mid-traffic,
       then full throughput, credit bound asserted in the link model), model
       ``link_protocol.m``
   * - R7
     - A tick in the cycle that ends a gated halt is missed by the gated phase
       counters, and the domain runs one virtual edge behind the FPGAs from
       then on.
     - serious
     - ``run_tick`` and ``run_halt`` are registered on the ungated branch and the
       counters use those copies.
     - bench run ``single_step`` (release trace equal to the same run without
       halts)
   * - R8
     - Flits stamped ``V-1`` or ``V`` stay buffered through every halt that
       follows traffic. An enable on any stored flit keeps about 5,000 top
       registers clocked for hours.
     - serious
     - The top's gate enable counts eligible heads and flits in flight, not
       stored flits that can't become eligible while ``V`` is frozen.
     - idle-ratio measurement on the routed top, with the activity of the
       halted window with flits pending in bench run ``workload``
   * - R9
     - The gearbox half-select is gated while the divider and launch registers
       run. After a halt of odd length the halves swap, and a frozen frame bit
       repeats a valid or credit every link cycle for the whole halt.
     - serious
     - The half-select comes from the divider on the ungated branch, the gate
       stays open while the gearbox holds a flit or owes a credit, and the
       launch inputs are forced to 0 when it is empty.
     - bench run ``halt_offsets`` (halts of odd and even length with traffic
       before and after, every flit and credit checked by the link model)
   * - R10
     - A 40 um band holds the SRAMs, about 5,200 top scan registers and 10,800
       other cells at 64% of the top region, above the 54% limit.
     - serious
     - The flow sets the band, and with it the die height, from the
       synthesized area of the top's cells and SRAMs at 54%
       (``flow/link_bridge/floorplan.tcl``).
     - synthesis area report of ``link_bridge``, utilization check of
       ``scripts/check_floorplan.tcl`` on the placed top
   * - R11
     - The SRAM's 50 ps hold exceeds a register's clock-to-output at the fast
       corner, so about 1,150 SRAM inputs fail hold.
     - minor
     - Hold buffers on the SRAM inputs are counted in the top's cell budget.
     - hold at FF in the sign-off of ``link_bridge``, run release-1.0:
       +6.8 ps, worst on an SRAM data input (estimate)
   * - S1
     - The even list's head stamped ``s`` is picked at ``k``. At ``k+1`` that list
       is still loading its new head, also stamped ``s``, and the odd list's
       head stamped ``s+1`` is picked ahead of it, reversing one source's order.
     - serious
     - Interlock C. After a pick from domain ``x`` at ``k``, neither list of
       ``x`` is picked at ``k+1``. The scheduler picks nothing at ``k+1``,
       since a destination sends at most one flit per link cycle.
     - bench run ``backlog_order``, model ``release_pipeline.m``
   * - S2
     - The RX gate opened on the deskewed link active bit, which comes from gated
       registers. With the gate shut the bit is never seen, and with a frame
       lane offset of 1 UI the raw bit lands in the rising-edge register. The
       first flits after an idle period are lost.
     - serious
     - The gate opens, and its hold-off counter restarts, when either raw frame
       capture register is 1. Both registers and their OR are on the ungated
       branch.
     - bench run ``training`` (wake from idle with frame lane offsets of 0, 1
       and 2 UI)
   * - S3
     - Software trains a link while the prototype is halted. The partition's
       core gate is shut, the training inputs are not seen, the TX lanes stay
       forced to 0 and ``st_rx_locked`` never rises.
     - serious
     - ``cfg_rx_train`` and ``cfg_tx_train`` are registered on the ungated
       branch and open the partition's core gate until 64 core cycles after
       both fall. The TX pattern overrides the forced idle values.
     - bench run ``training`` (training while halted with the gates shut)
   * - S4
     - A core reset of the minimum length stops ``tx_clk`` for fewer link cycles
       than the FPGA needs to notice. The FPGA keeps its credit count while the
       flits it sent are dropped by the FIFO write side in reset, and loses
       those credits.
     - serious
     - The link restart hold keeps ``tx_clk`` stopped and the write side in reset
       for 128 core cycles after the reset. The FPGA must notice a stopped clock
       within 8 link cycles and flush within 32.
     - bench run ``reset_traffic`` (core reset of the minimum length), model
       ``link_protocol.m``
   * - S5
     - A 16-bit phase that adds ``RATIO`` and counts carries gives only ratios of
       the form ``k/65536``. A domain at one third of the tick rate, set to
       21,845/65,536, loses one virtual edge every 196,608 ticks against the
       user clock it stands for.
     - serious
     - Each domain has a numerator and denominator, and a virtual edge is taken
       when the accumulator reaches the denominator. The FPGAs use the same
       rule.
     - bench run ``ratio_rule`` (exact ratios against the reference model, halt
       and tick corner cases, and the ``RATIO`` write ERROR cases)
   * - S6
     - After an RX reset the offsets are cleared, but the FIFO write side takes
       flits at once. Flits assembled with wrong offsets are delivered to wrong
       destinations.
     - serious
     - After an RX reset the port takes no flit until it has trained, locked
       and left training. Flits before that are dropped and flagged.
     - bench run ``reset_traffic`` (each RX reset alone, a flit after it
       dropped and flagged), model ``link_protocol.m``
   * - T1
     - The top's chains 0 to 3 ran through all four partitions (2,552 flops
       each) and chains 4 to 7 held the top's flops alone (1,632). The longest
       chain sets the shift time, 22% over the mean of 2,090.
     - minor
     - Each of the eight chains runs through one chain of two partitions and
       an eighth of the top's flops, about 2,090 flops each.
     - ``make check-scan-plan`` in CI (bound of 10% over the mean, and the
       plan of the old chains in ``tests/cases/scan_plan/`` fails it), the scan
       shift simulation of the routed top
   * - T2
     - A core reset asserted within the half core cycle after the ``tx_clk``
       rising edge of a link cycle that carries a flit stops ``tx_clk`` after
       its falling edge, which samples 0 on every lane. The FPGA receives the
       valid bit and upper half of the flit with a lower half and credit bit of
       0.
     - minor
     - The lane launch registers take the core reset only at an edge that
       would start a link cycle, so a link cycle whose ``tx_clk`` rising edge
       has passed completes. This was the TX reset ECO of release 1.1 and is
       part of the RTL from release 1.2 on. Release 1.0 keeps the fault.
     - ``+test=reset_traffic``, which asserts the core reset at eight phases of
       a link cycle that carries flits on three ports and a credit alone on
       the fourth, and checks at each port the credit bit taken at the falling
       edge and the lanes held exactly to the lower half and then to 0. It
       failed on the release 1.0 RTL, and the fault
       ``tests/cases/faults/tx_launch_reset.patch`` of ``signoff/link_port.toml``
       must fail it (20 checks: a lost credit bit 8 times, a wrong lower half on
       the lanes 6 times, the scoreboard 6 times).
   * - C1
     - The rebuilt top was expected to put about three more delay buffers on
       each partition branch, each passing the falling edge 2 ps later. The
       falling edge would then reach each partition pin 6 ps later against the
       rising one than on release 1.1's top, and take the TX hold at SS from
       +7.0 ps to about +1 ps before the trims are chosen again.
     - serious
     - None needed in the plan. The farthest branch sets the pace, so the
       branches keep release 1.1's buffers and the top's own registers lose
       three. The ECO stage chooses the trims again on the extracted top, with
       setup counted 3 ps short.
     - sign-off of ``link_bridge`` in run release-1.2c: TX output setup and hold
       at SS, TT and FF pass at every corner through the views, +6.1 ps of hold (SS) and +6.5 ps of setup (FF) at their worst (the ECO's TX margins 5.6 to 7.5 ps at SS)
   * - C2
     - The trims' flavours move each partition's rising edge by up to 6.6 ps,
       and the skew budget across the hierarchy does not count it: R on one
       partition and SL on another add 9 ps to the 78 ps estimate.
     - serious
     - Skew across the hierarchy is measured after the ECO stage, on the
       routed top.
     - ``make clock-report`` in run release-1.2c, 79.8 ps at SS and 68.1 ps at FF after the trims, against the target of 85 ps (88.7 ps at SS in run release-1.2)
   * - C3
     - The free branch's aim stood at 15 ps ahead in one section and 25 ps in
       another, and the stage table put it 11.5 ps ahead. Aimed at 15 ps with
       the routing drift seen, it lands 5 ps late and its latch 17 ps late,
       which takes the hierarchy to 86 ps.
     - serious
     - One aim, 25 ps, stated with where it lands routed (5 ps ahead, its
       latch 12 ps later).
     - ``make clock-report`` on the routed partition: 47.0 ps at SS
   * - C4
     - Skew across the hierarchy, from the plan's own parts, is 80 ps and not
       78 ps, every part rests on release 1.1's top, and no FF figure is given.
     - minor
     - Measured on the release 1.2 top at SS and FF. The first build of that
       top read 110.7 ps at SS: the builder's delay chain put the top's free
       registers 25 to 54 ps late. The top's free tree is now tapped higher up
       that chain (``retap_free_branch`` in ``flow/link_bridge/clock.tcl``).
     - ``make clock-report`` in runs release-1.2a, release-1.2, release-1.2b and release-1.2c: 110.7, 88.7, 84.0 and 79.8 ps at SS. In run release-1.2 the free tree was unbalanced below its root (409.5 to 465.4 ps); commit 7929129 balances its leaves, from run release-1.2b on
   * - C5
     - The partition's own TX window is set by the lanes' spread and the launch
       paths after the spine, which did not change, so its width stays about
       41.8 ps at SS, and any shift lowers either hold at SS or setup at TT and
       FF below release 1.1's.
     - serious
     - The forwarded clock's inverter and output buffer take the flavours that
       centre the lanes across the corners. The window came out 0.9 ps
       narrower than release 1.1's, so the shortfall is listed in
       ``signoff/pending``.
     - sign-off of ``link_port`` in runs release-1.2 to release-1.2c: SS setup 22.55 ps, SS hold 18.42 ps, TT hold 36.71 ps, FF setup 18.77 ps, against release 1.1's 23.13, 18.73, 36.99 and 18.41 ps
   * - C6
     - The ECO's 3 ps setup allowance was measured with release 1.1's top and
       trims only.
     - minor
     - Sign-off judges every corner of the rebuilt top.
     - sign-off of ``link_bridge`` in run release-1.2c, open only on the ``tool:`` row
   * - C7
     - The rise and fall figures of the buffers did not agree from one section
       to the next (2 to 4 ps a buffer and 10 to 16 ps over a dozen stages).
     - minor
     - Measured figures a cell (BUFx4f 18.2 and 20.3 ps, BUFx16f 19.0 and
       21.7 ps at SS) and the measured result at the pins.
     - ``doc/spec.rst``, Clock trees
   * - C8
     - The partition latency that the top reads (192.4 ps) and the stage
       table's late, derated arrivals (212.4 ps) were given on different bases
       without saying so.
     - minor
     - The basis of each is stated.
     - ``doc/spec.rst``, Balance between the levels
   * - C9
     - Text of release 1.1 stood beside the new figures: the SLVT trunk
       reasoned from 250 to 300 ps of partition latency, an RX insertion of
       250 ps, a gate after every root mux although hclk has none, and a
       ``tx_clk`` insertion limit with no point to count from.
     - minor
     - Both releases' figures are given, the gates are named, and the
       ``tx_clk`` limit counts from the partition's ``core_clk`` pin.
     - ``doc/spec.rst``, Clocking and Clock trees; ``make clock-report``
   * - C10
     - The plan gives no idle ratio for release 1.2, whose changed trees and
       delay buffers on the ungated branches switch in the halted state.
     - minor
     - Measured on the routed levels.
     - ``make idle-power`` in run release-1.2c, 4.93% (2.085 of 42.268 mW, estimate)
   * - C11
     - The RX lane match is made against one clock edge, and a difference
       between rising and falling edges along a chain of delay cells could use
       part of the 60 ps.
     - minor
     - None needed: the lane table takes each capture register against its
       own ``rx_clk`` edge, for both data transitions, at SS and FF.
     - ``make lane-skew`` in run release-1.2c, RX within 46.2 ps at SS and 19.5 ps at FF of the 60 ps limit
   * - W1
     - The input queue's entry gates were enabled by the push, which takes
       ``up_valid`` from the partition. That path already spends up to 184 ps
       of the top's 200 ps share of the boundary budget to a register, and a
       gate's enable setup (58 to 68 ps at SS) and its earlier clock pin add
       about 130 ps. A late ``up_valid`` within the partition's own budget
       would then miss the gate, and the queue would forward a stale entry.
     - serious
     - The queue's gate takes only the top's own registers: entry 1 is clocked
       on ``up_ready`` with a valid head. Entry 0, which that condition would
       clock in most cycles at full load, stays on the root gate's tree.
     - RTL ``rtl/top/input_queue.sv``; bench runs ``workload`` and
       ``backlog_order``
   * - W2
     - The append register's enable, read as "a flit accepted from the
       crossbar", looked like the crossbar's pop, which the plan calls late,
       and a gate's setup would take about 70 ps more from it than the hold
       mux did.
     - minor
     - None needed in the logic: the enable is the crossbar's valid (a valid
       queue head addressed to the destination) with the append register free
       or taken, both from registers, not the grant. The plan now says so.
     - ``doc/spec.rst``, Word-level clock gates; sign-off's setup at SS on the
       gates' enable pins
   * - W3
     - The plan still joined each SRAM's clock pins to the nearest register
       leaf. With the SRAM's own registers behind word gates, that leaf can be
       a word gate's, which shuts in the cycles in which the SRAM must read or
       write: every released flit would carry the previous read word, and the
       last append of a burst would not be written.
     - serious
     - The SRAM clock pins join only the root gate's own tree, on a buffer of
       their own since commit 63e8502. The derate on the clock path that the
       SRAM no longer shares with its registers is judged on the routed top.
     - ``flow/link_bridge/clock.tcl`` (``register_leaf_nets``); ``make
       idle-power`` runs the workload on the routed netlists and fails unless
       the bench passes (run release-1.3); sign-off's timing at SS and FF on
       the SRAM pins (run release-1.3, worst hold +1.0 ps at FF into an SRAM,
       estimate)
   * - W4
     - The plan's power aim rested on the register power of the release lists
       alone. Counting the registers that are still clocked at full load and
       the gates' own clock pins, the saving would be about 12%, short of the
       15% target, and the plan's "25 to 64 registers" a gate disagreed with
       its own table (16 to 88).
     - minor
     - The saving is measured before the layout is judged, from the workload's
       activity on the built trees, and the register counts are corrected.
     - ``make idle-power`` and ``make power-breakdown`` in run release-1.3:
       34.610 mW, 18.1% below release 1.2 (estimate)
   * - P1
     - The status offsets' gate opens only when the synchronized locked flag
       changes. A core reset of a locked link clears the offsets, and if the
       flag's registered copy kept its value, no change would follow the
       release: ``st_lane_offset`` would read 0 beside ``st_rx_locked`` = 1
       until the next training.
     - minor
     - None needed in the design: the flag's synchronizer and its registered
       copy take the same core reset as the offsets, so the flag rises again
       after the release and its change reloads the offsets. The plan now
       says so.
     - ``tests/bench/link_port_gate_tb.sv``, ``+test=status_resets`` (core
       reset of a locked link, offsets compared in every cycle), in sign-off's
       bench and mutant runs of the partition
   * - P2
     - The plan said that the word gates add only leakage to the idle power,
       but the idle ratio is idle over full load, and full load falls while
       idle stays: a 5 mW saving raises the ratio by 17%.
     - minor
     - The plan now gives the expected ratio, about 8.5% against 6.4% in
       release 1.3, and the release build measures it.
     - ``make idle-power`` in run release-1.4
   * - P3
     - The training gate shuts two edges after the training request falls,
       which could leave the check stages of the last period half done, and
       on an unlocked exit an always-clocked design could still set the lock.
     - minor
     - None needed: every check and lock stage loads only while searching,
       which ends at the edge after training does, in the always-clocked
       design as well; the flags left set are cleared at the next entry edge,
       at which the gate is open. The plan now says so.
     - ``+test=status_retrain`` of the partition bench (retraining without a
       reset); sign-off's mutant run of the partition; ``make check-gates``
       (no search edge outside training)
   * - P4
     - With 82% of the gated ``rx_clk`` registers behind word gates, which lie
       about 40 ps late, a free branch aimed at the mean of all gated
       registers would move the frame lane's capture flops against the 32
       data lanes.
     - minor
     - The free branch of ``rx_clk`` is aimed at the RX gate's own registers,
       the capture rows, as the flow did; the plan now says so.
     - ``make lane-skew`` in run release-1.4
   * - P5
     - The plan's figures did not recompute: the enable time left out the
       clock-to-output and the uncertainty, and its table put the free branch
       35 ps and the spine 46 ps ahead of the gated mean, against the stated
       leads of 25 and 45 ps.
     - minor
     - Figures corrected (about 740 ps on ``core_clk`` and 1,730 ps on
       ``rx_clk``); the spine's lead is now 35 ps within 4 ps, and the routed
       skew is given.
     - ``make clock-report`` on the routed partition: ``core_clk`` skew 61.8
       ps at SS and 40.5 ps at FF
   * - V1
     - A core reset of 8 cycles, taken one edge late, resets ``link_receive_q``
       at the third core edge. With the link restart hold's crossing into
       ``rx_clk`` and the write pointer's crossing back each at its 1 ns bound,
       the write pointer's reset reached the read side's synchronizer after the
       read side had left reset, which then read 32 stale entries.
     - minor, with a serious effect
     - The FIFO's read side stays in reset until the restart hold releases
       the write side (``fifo_read_reset_n``).
     - ``make check-gates``, run ``core_reset_crossings`` of the partition
       bench (crossings delayed to their bounds)
   * - V2
     - ``cfg_tx_train`` set during the link restart hold: the gearbox loaded its
       training state only at a link-cycle load, and none happens while the
       link is stopped, so the first link cycle after the restart carried no
       marker.
     - minor
     - The training state follows ``cfg_tx_train`` while the link is stopped.
     - partition bench run ``tx_marker_phase`` (training set in the hold)
   * - V3
     - An AHB transfer whose address phase is sampled at the first ``hclk``
       edge after ``core_rst_n`` falls is decided before the AHB side's copy of
       the core reset falls, so its ERROR follows one wait state.
     - minor
     - None needed: the response is legal and the transfer has no effect. The
       interface specification now says so.
     - bench runs ``reset_traffic`` and ``reset_idle``
   * - V4
     - Three edge counts in the reset text were wrong: the write side takes the
       RX reset one ``rx_clk`` period after its copy falls, registers take an
       assertion at the second or third edge after the input falls, and the
       top's gated registers see at least 7 reset edges, since its gate enable
       is a register.
     - minor
     - Text corrected. Every register needs one reset edge.
     - partition and top bench runs ``reset_edges``
   * - A1
     - ``hresetn`` alone in a write's wait states, with the top's gate shut: the
       slave raises the request, then takes the reset and clears the address,
       direction and write data registers at one edge, while the register block
       performs the request up to 4 core cycles after it rose. With 60 to 80 ps
       more on the request path than on the bus bits, ``RATIO2`` was written as
       0, a value that the slave refuses, in 16 of 2,000 runs.
     - minor
     - The transfer registers have no reset and load only while the slave is
       out of reset.
     - top bench run ``reset_write`` of ``tests/bench/link_bridge_boundary_tb.sv``
       (``hresetn`` swept over a ``RATIO`` write, gate shut)
   * - A2
     - With the read data register kept through a core reset, and so without
       reset, a write as the first transfer after power-up loaded ``hrdata``
       from it and left ``hrdata`` unknown until the first read.
     - minor
     - ``hrdata`` is loaded on reads only.
     - ``make four-state`` (a write as the first transfer)
   * - A3
     - ``hresetn`` in a transfer's wait states, before any ERROR response has
       begun, ends the transfer with ``hreadyout`` 1 and ``hresp`` 0, and a read
       with ``hrdata`` 0, while the specification said the slave answers ERROR
       while its reset is asserted.
     - minor
     - None needed: AHB-Lite asks a slave in reset to hold ``hreadyout`` at 1.
       The interface specification now states the outcome.
     - text only, no test
