Release 1.0
===========

Release 1.0 is the layout that ``make -k signoff`` built at commit 30f94ac
(run release-1.0). The release commit, b44d15c, differs from 30f94ac
only in ``README.md``, ``doc/``, ``runs/`` and the reason text of the one row
in ``signoff/pending``. No RTL, constraint, flow script, setting or limit
changed between them, so ``make`` builds the same databases from either.

Run release-1.0
---------------

``make -k signoff`` ran in a fresh clone of commit 30f94ac with an empty
``build/``, at the Makefile's default of 8 threads, on the 15-core machine
beside one CI run of 15 minutes and, in its last 8 minutes, the start of the
runs below. It started at 16:56 UTC on
2026-12-21 and ended at 19:12 UTC, 2 hours 16 minutes in all, with exit
status 0: 14 minutes for the partition to GDS, 5 for its views and
sign-off, 69 for the top to GDS, 13 for the top's sign-off and 34 for the
scripts and the top's views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/link_port.toml --record``
     - ``SIGNOFF PASS link_port: 26 passed``. Setup met (latch borrowing to
       0.0 ps), hold +2.97 ps (FF), IR drop 0.18%, 30 of 30 mutants caught.
       Every recorded figure equals that of the partitions of commits
       a013e7b and cf7fea5, which were byte for byte the same.
   * - ``signoff run signoff/link_bridge.toml --record``
     - ``SIGNOFF OPEN link_bridge (not signed off): 27 passed; open:
       electrical``. The one open item is the ``tool:`` row of
       ``signoff/pending``: 272 link, forwarded-clock and RX-reset ports
       meet a partition pin with no top-level buffer. Setup +2.2 ps (TT,
       ``u_port2/tx_data[1]`` to ``tx_data2[1]``), +5.6 ps on register
       paths (SS); hold +1.4 ps (SS, ``u_port3/tx_frame`` to
       ``tx_frame3``), +6.8 ps on register paths (FF, into an SRAM's data
       input, an estimate); IR drop 1.29% (estimate); DRC, LVS, goals and
       levels pass; 29 of 30 mutants caught, 19 of 20 on control.
   * - ``make scan-sim LEVEL=link_port``
     - pass, 4 chains of 636 to 638 flops
   * - ``make scan-sim LEVEL=link_bridge``
     - pass, 8 chains of 2,087 to 2,093 flops through the partitions (mean
       2,090.5), routed netlists
   * - ``make four-state``
     - pass on RTL and the synthesized netlist, 0 of 16 outputs unknown
       after the resets end
   * - ``make flat-timing``
     - pass in both modes at SS and FF: setup +5.6 ps on core_clk (SS),
       hold +2.8 ps (FF, func and shift), +25.5 ps and more at SS
   * - ``make lane-skew``
     - pass at SS and FF, all four instances (``runs/lane_skew.txt``)
   * - ``make clock-report``
     - pass: core_clk insertion 573.5 ps from the top pin (SS), skew across
       the hierarchy 98.0 ps (SS) and 80.5 ps (FF), skew inside each
       partition 75.8 to 76.3 ps (SS)
   * - ``make layout-figures``
     - pass: 59.85% (60 +-1.63) and 54.07% (54 +-0.29), channels 6.05 and
       11.46 um, M5 and M7, SLVT 1.0% of 106,388 cells
   * - ``make idle-power``
     - pass, 5.94% (2.534 of 42.688 mW, ``runs/idle_power.txt``)
   * - ``make handoff``
     - pass, 18 files and a manifest in ``build/handoff/``

The manifest of that run lists ``runs/signoff.csv`` as changed in the
checkout, since ``signoff run --record`` writes it before the views are
gathered.

Sign-off in the project's checkout
----------------------------------

Sign-off then judged the same ``build/`` again from the project's checkout,
where the locked limits are compared, at commit de312e0, whose files differ
from the release commit's only in ``README.md``, ``doc/`` and ``runs/``. It
ran ``signoff run --release`` at both levels too, each into a folder of its
own. ``runs/signoff.csv`` holds the figures of these runs, equal to those
that the clean build recorded.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Verdict
   * - ``signoff run signoff/link_port.toml --record``
     - ``SIGNOFF PASS link_port: 27 passed``
   * - ``signoff run signoff/link_port.toml --release``
     - ``SIGNOFF PASS link_port: 28 passed``
   * - ``signoff run signoff/link_bridge.toml --record``
     - ``SIGNOFF OPEN link_bridge (not signed off): 28 passed; open:
       electrical``
   * - ``signoff run signoff/link_bridge.toml --release``
     - ``SIGNOFF FAIL link_bridge (not signed off): 29 passed; failed:
       electrical``, since the release bars allow no open item and the
       ``tool:`` row is one

``link_port`` is signed off. ``link_bridge`` is not: it passes every check
but ``electrical``, which stays open on the ``tool:`` row alone.

Repeat at commit de312e0
------------------------

A second ``make -k signoff`` ran in another fresh clone, at commit de312e0,
whose build and sign-off inputs are the release commit's. It took 2 hours 15
minutes with 8 threads, sharing the machine with the sign-off runs above,
and ended with exit status 0 and the same verdicts: ``SIGNOFF PASS
link_port: 26 passed`` and ``SIGNOFF OPEN link_bridge (not signed off): 27
passed; open: electrical``. Its ``final.odb``, netlists and Liberty views
are byte for byte those of release-1.0 at both levels, and KLayout's
LayoutDiff finds the top's GDS identical. The SPEF and GDS files differ only
in their dates. Sign-off's figures and items are equal but for the RTL
simulation's run time. The reports of flat timing, the lane table, the clock
report, the layout figures and the idle ratio are equal line for line, and
the scan shift, four-state and hand-off steps pass again.

What changed since the last full run
------------------------------------

The run at a013e7b missed hold at the top on the ``scan_in`` ports' paths
into the partitions and at one register of core_clk's register branch
(``runs/outline-closure.rst``). Commits cf7fea5 and 3796303 mended both in
the top's repair sessions and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - a013e7b
     - 30f94ac
   * - top hold, shift SS
     - -36.8 ps (``scan_in[5]`` to ``u_port1/scan_in[1]``)
     - +22.6 ps
   * - top hold, FF
     - -1.3 ps (``u_run_control/halt_q_reg/SI``)
     - +6.8 ps
   * - top setup, worst
     - +2.1 ps (TT)
     - +2.2 ps (TT)
   * - flat timing, hold
     - -18.4 ps (shift SS), -1.8 ps (shift FF), -1.3 ps (func FF)
     - +2.8 ps (FF)
   * - core_clk skew across the hierarchy, SS
     - 96.8 ps
     - 98.0 ps
   * - top utilization
     - 54.05%
     - 54.07%
   * - top cells (taps and fill aside)
     - 55,369
     - 55,424
   * - sign-off, ``link_bridge``
     - FAIL (slack), open electrical
     - OPEN (electrical)

Not checked
-----------

The release-buffer SRAMs have only a typical-corner model, so every figure
whose path or power passes through them is an estimate. Sign-off's DRC
deck ran on the windows that it draws by default, 36 of the partition's 45
and 69 of the top's 342, not on every window. Builds repeat only at the same thread count, and this
run used 8.
