Release 1.5
===========

Release 1.5 repairs three functional faults of the RTL, two more that a
review of the repairs found, and text that said something false, and lays
both levels out again. No feature was added. The interfaces, the limits and
the figures that the documents state are those of release 1.4: at most 18
core cycles from the RX pins to the release buffer, one flit every two core
cycles, the last ``tx_clk`` edge within 1.5 core cycles of ``core_rst_n``,
and the idle ratio.

Repairs
-------

TX training marker phase. The gearbox counted link cycles at its loads on the
partition's gated core clock, while the divider, the half-select and the
launch registers run on the ungated branch. Each link cycle in which the core
gate was shut moved the count, so after a halt the markers fell on link
cycles ``n mod 4`` of 1, 2 or 3 counted from the ``tx_clk`` restart, and an
FPGA that takes the phase from ``n`` trains wrongly. The count now runs on
the ungated branch (``link_cycle_q`` on ``root_clock``). The review of the
repairs found a second case: with ``cfg_tx_train`` set during the link
restart hold, no load happens until the link runs, so the first link cycle
after the restart carried no marker. The training state now follows
``cfg_tx_train`` while the link is stopped.

Lost release slot. Rule B masked the request of a domain whose chosen list
head had a link write due, so that no entry was read at the edge of its
write. When that head was the destination's only eligible flit, nothing was
picked in that cycle, and the flit left 4 core cycles after the one before.
The scheduler now masks nothing. A pick of such a head cancels the link write
and the pop takes the link fields from the write register (``pick_linked``,
``pop_link_q``), so rule D holds and a list picked at ``k`` is picked again
at ``k+2``. A directed simulation of the release buffer alone counted 7 to
17 gaps per 300 drains before and none after, at 11 and 24 domains. The
release-pipeline model carries the new rule; ``make model`` passes, and its
two new variants (link taken from the read word, pop taken as the last
entry) report their counterexamples.

RX reset at two core edges. ``reset_sync`` asserted its output
asynchronously, and the FIFO's read pointer, its write pointer synchronizer,
the status registers, the owed credits and the gate enables each sampled
that assertion on their own, so a reset arriving inside their setup windows
could reach them at different edges and deliver a flit twice. The second
stage of every synchronizer now takes the assertion at the next edge, so
each domain takes it at one edge. The write side takes an RX reset one
``rx_clk`` period after its own copy falls, and its reset pointer reaches the
empty test only after the read side is in reset. One copy still acts at
once: the partition's TX launch registers, half-select and ``u_tx_clk_out``
take ``u_launch_reset_sync``, because the locked bench's ``reset_traffic``
run holds ``tx_clk`` low for a core reset 0.125 ns before its rising edge; a
copy taken one edge later failed 20 of its checks. Those registers taken at
different edges still leave each link cycle whole or absent at the pins.

The review of the repairs (``doc/design_review.rst``, V1 to V4) found that
taking the core reset one edge later cut the margin between the restarted
read side and the write pointer's reset after an 8-cycle core reset from
about 2.85 to 1.85 ns, while the two crossings' bounds allow 2 ns. The FIFO's
read side now stays in reset until the link restart hold releases the write
side (``fifo_read_reset_n``), and its synchronizer's clear is listed under
``gated_by`` in ``signoff/link_port.toml``.

Tests
-----

Each test below was seen to fail on the RTL before its repair and passes
after it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - What it checks
     - Seen to fail before the repair
   * - partition bench run ``tx_marker_phase``
     - markers on ``n mod 4 = 0`` from each ``tx_clk`` restart, halted for 213
       to 603 link cycles between episodes, a core reset between two, and
       training set during the restart hold
     - ``tx marker in link cycle 317 after the tx_clk restart (n mod 4 = 1)``;
       ``link cycle 0 after the tx_clk restart is 000000000_000000000, not a
       marker, with cfg_tx_train set``
   * - top bench run ``release_slot``
     - 300 drains of 4 to 19 flits with 2 to 11 appends into the draining
       list; consecutive flits of a drain one link cycle apart on the TX lanes
     - ``flit 14 of 14 left 4.0 core cycles after the one before, expected 2``
       (5 gaps with one seed, 7 with sign-off's)
   * - ``reset_edges`` runs of both benches in ``make check-gates``
     - every synchronized reset copy changes only at an edge of its clock
     - ``u_rx_reset_core_sync.reset_n_sync changed to 0 0.212 ns after the
       last rising edge of its clock``, and the same for the other five
   * - ``rx_reset_split`` in ``make check-gates``
     - 20 flits delivered, then an RX reset at a random phase; where the read
       side's copy changes between core edges, one group of read-side
       registers takes it an edge later; every flit delivered once
     - ``flit 5 since power-up delivered a second time`` (and flit 17 with the
       other group late)
   * - ``core_reset_crossings`` in ``make check-gates``
     - an 8-cycle core reset with both crossings at their 1 ns bounds; no
       stale flit after the reset
     - ``up flit 5a3c0000ffffffff not sent by the fpga, flit 1 since power-up
       delivered a second time``; 32 stale entries without the bench's stop
       at 20 failures

The white-box runs reach nets inside the design by name, which the flattened
design of sign-off's mutant runs lacks, so they run in ``make check-gates``
(in CI) and not in sign-off; there the runs of the same names are pin-level
and pass on the faulty RTL too. In ``core_reset_crossings`` the credit check
was not seen to fail: the 32 stale reads wrap the owed-credit counter to 0
before ``tx_clk`` restarts. The two planted faults that hold the partition's
core gate open, which the locked bench's old ``halt_offsets`` run caught
through the drifting marker phase, are now caught by ``make check-gates``
(``core gate took 300 edges in 300 core cycles halted and idle, expected
0``).

Layout
------

The partition's core registers met scan_clk 68 ps ahead of its rx registers
in the shift mode (200.4 against 268.7 ps at SS on placement parasitics), so
the paths out of the core registers and those into the lane capture registers
wanted the partition's scan_clk pin at two times, while the top sizes one
delay chain for it. In release 1.4 that chain was sized from the core_clk
mean, and hold into ``u_port2`` failed by 12.2 ps at FF. The partition now
delays its core mux's scan input to the rx registers' mean (4 BUFx4f, 270.7
against 271.9 ps), its final stage writes that shift-mode mean to
``clock_latency.txt``, and the top aims it 15 ps ahead of its own mean. The
ECO then read hold at FF through the views of 23.0 to 28.6 ps out of the
partitions and 38.4 to 60.8 ps into them, and stepped no chain.

Run release-1.5 is ``make -k signoff`` at 5678621 from a clean clone with 8
threads, continued in the same clone at later commits whose changes the
make rule rebuilt from the stage they touched:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pass
     - Result
   * - 5678621, both levels
     - ``SIGNOFF FAIL link_port`` on ``crossings`` alone: the write pointer
       synchronizer's new clear by the restart hold was not listed
       (``logic between stage 1 ... takes u_core_control.link_receive_q_reg``);
       listed under ``gated_by`` in 66c44a0, after which the check passes on
       the same layout. Top: slack passes in both modes at every corner, flat
       timing passes, but the routed top came to 54.37% utilization against
       54 +-0.27 (``layout_figures: 1 failures``).
   * - cd918c4, top from synthesis (band 0.508, 106.38 um)
     - ``SIGNOFF PASS link_port`` (27 checks). ``SIGNOFF FAIL link_bridge``:
       27 checks pass, ``electrical`` fails on slew at SS at one pin
       (``place8332/A 0.3214 ns (at most 0.32)``) besides the ``tool:`` row.
       Every project script passes.
   * - eb50ed8, ECO and final stages of both levels
     - ``SIGNOFF PASS link_port`` (27 checks). ``SIGNOFF OPEN link_bridge``:
       27 checks pass, open only on the link ports' ``tool:`` row. The ECO's
       new step took the slew pin to 305.0 ps (``eco: _12699_ slew 321.4 ps at
       SS before, 305.0 ps after, driver _49794_ now INVx4_ASAP7_75t_L``).
       Every project script passes: scan shift of both levels, four-state,
       flat timing, lane table, clock report, layout figures, idle power,
       power breakdown and hand-off. This is the release layout.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - release 1.4 (run release-1.4)
     - release 1.5 (run release-1.5 at eb50ed8)
   * - ``SIGNOFF`` link_port
     - PASS, 27 checks
     - PASS, 27 checks
   * - ``SIGNOFF`` link_bridge
     - FAIL on shift-mode hold at FF (-12.2 ps), ``tool:`` row
     - OPEN on the ``tool:`` row alone
   * - flat timing, func and shift, SS and FF
     - shift FF -17.1 ps
     - pass; setup +5.0 ps (SS), hold +2.0 ps (func, FF), +0.2 ps (shift, FF)
   * - full-load standard-cell power (estimate)
     - 24.549 mW
     - 24.783 mW
   * - idle over full load
     - 9.21%
     - 9.22%
   * - core_clk skew across the hierarchy, SS / FF
     - 73.8 / 72.6 ps
     - 96.8 / 66.4 ps (limit 100)
   * - core_clk skew in the partition, SS / FF
     - 61.8 / 40.5 ps
     - 59.3 / 43.4 ps
   * - insertion from the top pin, SS / FF
     - 462.3 / 290.6 ps
     - 479.5 / 289.9 ps
   * - lane table, RX / TX at SS, FF
     - 26.6, 20.0 / 17.8, 10.3 ps
     - 33.8, 17.5 / 17.6, 8.3 ps
   * - utilization, partition / top
     - 58.99% / 54.24%
     - 59.61% / 54.08%
   * - die, top
     - 164.16 x 185.76 um
     - 164.16 x 186.30 um (30,583 um2)
   * - bench figures
     - flit interval 2, RX to buffer 13 cycles
     - flit interval 2, RX to buffer 13 cycles

The path from ``core_rst_n`` to ``u_launch_reset_sync``'s clear read 176 to
218 ps at SS on the layout at cd918c4 (the release layout differs from it in one inverter's flavour), and from the clear on to
``u_tx_clk_out``'s D pin about 110 ps (taken from the same register's
clock-to-output, 74 ps, and the 36 ps after it), about 0.33 ns in all, so
the last ``tx_clk`` edge still comes within 1.5 core cycles of the
assertion.

Open and unchecked
------------------

* Flat timing passes, but thinly at FF: +2.0 ps functional hold and +0.2 ps
  shift-mode hold, against the views' 23.0 ps and more in the shift mode.
* Skew across the hierarchy rose from 73.8 to 96.8 ps at SS, within the
  100 ps limit. Its cause was not traced in this release.
* A read of the AHB slave whose last wait state meets a core reset gets OKAY
  with the value's bits cleared, since the core reset clears the read data
  register that ``hclk`` then samples. The interface specification states
  it. It was found by simulation of the documents' cases and is not mended.
* The white-box runs catch their faults only in ``make check-gates``; the
  credit check of ``core_reset_crossings`` was not seen to fail.
* ``runs/signoff.csv`` holds the figures that ``signoff run --record``
  recorded on this layout. ``signoff run --release`` was not run on it.
