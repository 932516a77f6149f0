make signoff from a clean checkout
==================================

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
checkout. It has not been run at the commit of the twelfth attempt.
