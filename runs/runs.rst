Runs
====

Every run that decided something, in order. Up to placement, slack is setup at
SS with ideal clocks and placement parasitics (worst over all clocks, with the
core_clk figure where another clock is worse). From the routed runs on, slack
and hold are sign-off's, with extracted parasitics and propagated clocks, where
the row says so. Cells are placed standard cells without taps, fill and decap.
Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first-synthesis (16 domains)
     - e7d1c28
     - link_bridge
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 71,492 synthesized
     - 8,300 without partitions and SRAMs
   * - trial placement, 8 domains
     - 0291556
     - link_port
     - placement
     - -65.2 tx_clk, +94.4 core_clk
     - -2,084
     - not run
     - not run
     - not run
     - 11,222
     - 1,746
   * - trial placement, 8 domains
     - 0291556
     - link_bridge
     - placement
     - -0.5
     - -0.5
     - not run
     - not run
     - not run
     - 42,205
     - 5,574
   * - trial placement, 12 domains
     - 5e0982d with top RTL edits later committed in 41b5b4f and bc65a52
     - link_bridge
     - placement
     - -680.4 hresetn to hreadyout, -100.3 core_clk
     - -780.7
     - not run
     - not run
     - not run
     - 53,465
     - 7,010
   * - trial placement, 11 domains
     - 3b810ea
     - link_port
     - placement
     - -65.2 tx_clk, +242.1 core_clk
     - -2,084
     - not run
     - not run
     - not run
     - 11,231
     - 1,748
   * - trial placement, 11 domains
     - 3b810ea
     - link_bridge
     - placement
     - -9.3
     - -22.3
     - not run
     - not run
     - not run
     - 51,102
     - 6,720
   * - trial-placement, 11 domains, die at 52.5%
     - d208f87
     - link_bridge
     - placement
     - +1.7 (estimate, from an SRAM)
     - 0.0
     - not run
     - not run
     - not run
     - 51,121
     - 6,723
   * - partition-route, first routed database
     - dde57f7 with the stage changes of 5cfd320 in progress
     - link_port
     - GDS, sign-off FAIL (7 checks)
     - +26.9 tx_clk (flow, SS)
     - 0.0
     - -15.7 ps shift FF (sign-off)
     - 0
     - 0 router, 8 M4.W.3
     - not recorded
     - not recorded
   * - partition-route, second routed database
     - 5cfd320 less the scan_clk port buffer
     - link_port
     - GDS, sign-off FAIL (port_buffers, crossings)
     - +27.7 tx_clk (flow, SS)
     - 0.0
     - +4.5 ps func FF (flow)
     - 0
     - 0
     - not recorded
     - not recorded
   * - partition-route, passing
     - 5cfd320
     - link_port
     - GDS, SIGNOFF PASS
     - 0.0 (latch borrowing); +27.6 tx_clk (flow, SS)
     - 0.0
     - +4.9 ps FF, both modes (sign-off)
     - 0
     - 0
     - 12,765
     - 1,949
   * - partition-route, rebuilt
     - 078fb59
     - link_port
     - GDS, SIGNOFF PASS
     - 0.0 (latch borrowing)
     - 0.0
     - +0.4 ps FF (sign-off)
     - 0
     - 0
     - not recorded
     - 1,947
   * - top-clock-tree, trial on the 0.525 placement
     - 5cfd320 in progress
     - link_bridge
     - clock tree
     - not judged (two corners loaded)
     - not judged
     - not run
     - not run
     - not run
     - 52,328
     - 7,029
   * - top-route, first attempt
     - 5cfd320 with the top's clock changes of 45a355b in progress
     - link_bridge
     - global-route repair, stopped (GRT-0228)
     - -984.6 (func SS, placement parasitics after 8,986 shift hold buffers)
     - -665,633
     - not reached
     - 0
     - not run
     - 63,703 after the tree
     - 7,853
   * - top-route, second attempt
     - 45a355b
     - link_bridge
     - global-route repair, stopped (GRT-0228)
     - -729.7 (hclk to core_clk bound, global-route parasitics)
     - -261,796
     - not reached
     - 0
     - not run
     - 56,968 after the tree
     - 7,362
   * - top-route, third attempt
     - b1b5381 with setup repair keeping buffers
     - link_bridge
     - detailed routing, stopped (DRT-0255 at SRAM pin edges)
     - -57.2 (func SS, placement parasitics after global-route repair)
     - -208.2
     - -25.0 ps func SS (placement parasitics)
     - 0 (global route)
     - not reached
     - 55,314
     - 7,244
   * - top-route, fourth attempt
     - 4557b59
     - link_bridge
     - detailed routing, stopped (DRT-0255, 8 pins of the mirrored SRAMs)
     - -18.6 (func SS, placement parasitics after global-route repair)
     - -41.7
     - -25.2 ps func SS (placement parasitics)
     - 0 (global route)
     - not reached
     - not recorded
     - not recorded
   * - top-route, fifth attempt
     - 2531862
     - link_bridge
     - routed to GDS, 0 router violations (4 iterations, 1,129 s on 12 threads)
     - -39.8 (func SS, own extraction)
     - -967.3
     - -11.3 ps func SS (TX lanes through the views), -10.0 ps FF (lockup latches)
     - 0 (global route, 21.0% of M2-M7)
     - 0 (router); sign-off DRC and LVS not run
     - 54,895
     - 7,267
   * - top-route, seventh attempt
     - ec7cc8d
     - link_bridge
     - routed to GDS, 0 router violations, ECO (1,080 flavour swaps), sign-off
     - -0.8 (shift SS, sign-off); +3.4 func SS (own extraction)
     - 0.0 func (own extraction)
     - -6.9 ps shift SS, -3.4 ps TX func SS, -2.0 ps func FF (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,448
     - 7,253

   * - top-route, eighth attempt
     - 912c290
     - link_bridge
     - routed to GDS, 0 router violations, ECO (1,170 flavour swaps), sign-off
     - -10.9 (shift SS, sign-off); -2.7 func SS (sign-off and own extraction)
     - -2.7 func (own extraction)
     - -3.2 ps TX func SS (sign-off); hold met elsewhere
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 59,883
     - 7,577

   * - top-route, ninth attempt
     - 1ce884c
     - link_bridge
     - routed to GDS, 0 router violations (1,571 s), ECO (1,021 flavour swaps)
     - +3.6 (sign-off, views)
     - 0.0
     - -9.6 ps TX func SS at u_port2 (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS not run
     - 59,710
     - 7,480
   * - top-route, tenth attempt
     - 4ee05ac
     - link_bridge
     - routed to GDS, 0 router violations (1,848 s), ECO (1,078 swaps), sign-off
     - +3.1 (sign-off)
     - 0.0
     - -9.7 ps TX func SS at u_port2, -2.4 ps func and shift FF (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,374
     - 7,163
   * - top-route, eleventh attempt
     - 8b93089 (ECO of 390de24)
     - link_bridge
     - routed to GDS, 0 router violations (2,300 s), ECO (1,167 swaps), sign-off
     - +3.0 (sign-off)
     - 0.0
     - -5.7 ps TX func SS at u_port2 (sign-off); hold met elsewhere
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,177
     - 7,149
   * - top-route, twelfth attempt
     - 390de24
     - link_bridge
     - routed to GDS, 0 router violations (1,969 s), ECO (1,052 swaps), sign-off
     - +3.0 (sign-off)
     - 0.0
     - +0.6 ps (sign-off); TX hold +1.5 to +2.5 ps through the views
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,177
     - 7,152

   * - make -k signoff, clean checkout (``make-signoff.rst``)
     - e60a2b5
     - link_port and link_bridge
     - both levels to GDS, sign-off of each, every own script
     - -10.7 (shift SS, sign-off)
     - not recorded
     - -3.2 ps TX func SS (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - not recorded
     - 7,577
   * - make -k signoff, clean checkout (``make-signoff.rst``)
     - fa6bc61
     - link_port and link_bridge
     - both levels to GDS, sign-off of each, every own script
     - +2.5 (sign-off)
     - 0.0
     - +0.14 ps (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,196
     - 7,151
   * - make -k signoff, clean checkout (``make-signoff.rst``; sign-off
       recorded in ``signoff.csv``)
     - 525486d
     - link_port and link_bridge
     - both levels to GDS, sign-off of each, every own script
     - +3.0 (sign-off)
     - 0.0
     - +1.4 ps (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,202
     - 7,152
   * - make -k signoff at the new outlines, clean checkout
       (``outline-closure.rst``)
     - a013e7b
     - link_port and link_bridge
     - both levels to GDS, sign-off of each, every own script
     - +2.1 (sign-off)
     - 0.0
     - -36.8 ps shift SS, scan_in to a partition pin; -1.3 ps FF
       (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,369
     - 7,166
   * - rebuild of the top's hold fixes, stopped (``outline-closure.rst``)
     - cf7fea5
     - link_port and link_bridge
     - partition signed off again, byte for byte; top stopped in detailed
       routing
     - not reached
     - not reached
     - 4 scan_in paths 21.1 to 49.3 ps short at shift SS after repair
       (placement parasitics), no buffer inserted
     - not reached
     - not reached
     - not reached
     - not reached
   * - release-1.0, make -k signoff, clean checkout (``release-1.0.rst``)
     - 30f94ac
     - link_port and link_bridge
     - both levels to GDS, sign-off of each, every own script, hand-off
       views
     - +2.2 (sign-off)
     - 0.0
     - +1.4 ps SS, TX output; +6.8 ps FF on register paths (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 55,424
     - 7,170
   * - eco-tx-reset-1, TX reset ECO in the release-1.0 build (``eco-tx-reset.rst``)
     - b66527e, top 129170a
     - link_port_tx_reset and link_bridge_tx_reset
     - ECO of the routed partition, views, GDS of both levels, sign-off of
       each, every own script
     - +1.8 (sign-off, top, TT, TX output)
     - 0.0
     - +1.35 ps SS, TX output (sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 12,744 a partition (36 added, 33 removed)
     - 1,948.5 a partition
   * - release-1.1, make -k signoff, clean checkout (``eco-tx-reset.rst``)
     - 129170a
     - link_port, link_bridge and their TX reset ECO
     - release 1.0 again (byte for byte), then the ECO, sign-off of all four,
       every own script on both layouts, hand-off views of the ECO
     - +1.8 (sign-off, ECO top, TT, TX output)
     - 0.0
     - +1.35 ps SS, TX output (sign-off, ECO top)
     - 0 (global route)
     - 0 (router); sign-off DRC and LVS pass
     - 12,744 a partition, 55,424 at the top
     - 1,948.5 a partition
   * - partition clock trials 1 to 3 (``release-1.2.rst``)
     - 96369bb with the clock edits of 6560065, then 6560065, then 6560065
       with the free-branch buffers put back beside their muxes
     - link_port
     - clock tree, routing, views, sign-off's ``slack`` and ``clocks``: core_clk
       skew 73.1, 52.0 and 56.8 ps at SS
     - 0.0 (latch borrowing)
     - 0.0
     - +3.0, +0.9 and +1.7 ps FF (sign-off)
     - 0 (global route)
     - 0 (router)
     - not kept
     - not kept
   * - partition clock trial 4 (``release-1.2.rst``)
     - 50dc53a
     - link_port
     - as above: skew 47.0 ps at SS, repeated byte for byte by the release
       builds
     - 0.0 (latch borrowing)
     - 0.0
     - +3.6 ps FF (sign-off)
     - 0 (global route)
     - 0 (router)
     - 12,592
     - 1,930.3
   * - release-1.2a, make -k signoff, clean checkout (``release-1.2.rst``)
     - 50dc53a
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, stopped in the own scripts:
       ``SIGNOFF FAIL link_bridge`` on ``clocks`` (port skew 51.1 ps), skew
       across the hierarchy 110.7 ps at SS
     - +6.5 (sign-off, top, FF, TX output); +7.0 on register paths (SS)
     - 0.0
     - +2.8 ps FF (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 55,499 placed at the top
     - 7,177.8 at the top
   * - release-1.2, make -k signoff, clean checkout (``release-1.2.rst``)
     - eb94ba9
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, every own script:
       ``SIGNOFF PASS link_port``; ``SIGNOFF FAIL link_bridge`` on ``slack``
       (hold -10.0 ps, shift, SS, scan_en to u_port3) and ``clocks`` (port
       skew 64.6 ps); flat timing fails the shift mode at SS (-10.6 ps);
       skew across the hierarchy 88.7 ps SS, 71.8 ps FF
     - +5.5 (sign-off, top, SS)
     - 0.0
     - -10.0 ps SS shift (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 105,627 cells in all
     - 7,174.2 at the top
   * - release-1.2b, make -k signoff, clean checkout (``release-1.2.rst``)
     - 42d16e0
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, every own script:
       ``SIGNOFF PASS link_port``; ``SIGNOFF FAIL link_bridge`` on ``slack``
       alone (hold -7.2 ps, shift, SS, scan_en to u_port3); flat timing fails
       the shift mode at SS (-7.8 ps into u_port3); skew across the hierarchy
       84.0 ps SS, 71.8 ps FF; port skew 10.3 ps SS
     - +5.5 (sign-off, top, SS)
     - 0.0
     - -7.2 ps SS shift (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 105,631 cells in all, 55,463 placed at the top
     - 7,174.5 at the top
   * - release-1.2c, make -k signoff, clean checkout (``release-1.2.rst``)
     - 7459bf0
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, every own script passes:
       ``SIGNOFF PASS link_port``; ``SIGNOFF OPEN link_bridge`` on the
       ``tool:`` row alone; skew across the hierarchy 79.8 ps SS, 68.1 ps
       FF; TX outputs at the top +6.1 ps hold (SS), +6.5 ps setup (FF)
     - +5.1 (sign-off, top, SS)
     - 0.0
     - +2.5 ps FF (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 105,844 cells in all, 55,676 placed at the top
     - 7,190.2 at the top
   * - release-1.3 trial 1, the top from the release 1.2 partition (``release-1.3.rst``)
     - ca296d7 with the input queue's first gates
     - link_bridge
     - routed, sign-off's ``slack``, ``clocks`` and ``electrical``: hold
       -5.8 ps (shift, FF, TX outputs), slew 70.3 ps at one clock pin (TT),
       273 ports without a port buffer; skew across the hierarchy 95.5 ps SS;
       34.163 mW at full load
     - +5.8 (sign-off, top, FF)
     - 0.0
     - -5.8 ps FF shift (sign-off, top)
     - 0 (global route)
     - not run
     - 3,907 FF hold buffers at the clock stage
     - not measured
   * - release-1.3 trials 2 and 3, the top's clock stage (``release-1.3.rst``)
     - ca296d7, clock stage changed
     - link_bridge
     - clock stage: late gates tapped higher (trial 2, 5,174 FF hold
       buffers, word gates up to 67.7 ps late), tree leaves delayed to the
       word-gated mean (trial 3, 3,990)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - see stage
     - not measured
   * - release-1.3, make -k signoff, clean checkout (``release-1.3.rst``)
     - 2b6e570
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, every own script:
       ``SIGNOFF PASS link_port``; ``SIGNOFF FAIL link_bridge`` on ``clocks``
       (slew 70.1 ps at two pins, TT) and open on the ``tool:`` row; flat
       timing fails the shift mode (-3.6 ps SS, -1.4 ps FF); top utilization
       54.31%; skew across the hierarchy 94.6 ps SS, 72.3 ps FF; 34.610 mW
       at full load (42.268 in release 1.2)
     - +6.2 (sign-off, top, FF, TX output)
     - 0.0
     - +1.0 ps FF (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 104,564 cells in all, 54,396 placed at the top
     - 7,211.8 at the top
   * - release-1.3 trial A, a410eaa on run release-1.3's placement (``release-1.3.rst``)
     - a410eaa, band of 2b6e570
     - link_bridge
     - routed, sign-off's ``slack`` and ``clocks``, flat shift timing: hold
       -0.5 ps (shift, SS, into ``u_port2``), flat -21.6 ps SS
     - +5.4 (sign-off, top, SS)
     - 0.0
     - -0.5 ps SS shift (sign-off, top)
     - 0 (global route)
     - not run
     - 1,138 shift FF hold buffers at the clock stage
     - not measured
   * - release-1.3a, make -k signoff, clean checkout (``release-1.3.rst``)
     - a410eaa
     - link_port and link_bridge
     - both levels to GDS and sign-off, stopped after it: ``goals`` fails
       (die 32,711 um2, goal 32,650), ``electrical`` slew 362.8 ps at FF;
       utilization 54.08%
     - not read
     - 0.0
     - passes (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - not counted
     - not measured
   * - release-1.3 trial B, SLVT scan_clk chains (``release-1.3.rst``)
     - flow of d720c33 on run release-1.3's placement
     - link_bridge
     - routed, sign-off's ``slack`` and ``clocks``, flat shift timing, layout
       figures: all pass, utilization 54.26%
     - +6.0 (sign-off, top, SS)
     - 0.0
     - +2.1 ps FF (sign-off, top)
     - 0 (global route)
     - not run
     - 1,028 shift FF hold buffers at the clock stage
     - not measured
   * - release-1.3b, make -k signoff, clean checkout (``release-1.3.rst``)
     - 2c35184
     - link_port and link_bridge
     - both levels to GDS, sign-off of both: ``SIGNOFF FAIL link_bridge`` on
       slew 320.1 ps at one pin at FF; every own script passes
     - +6.0 (sign-off, top, SS)
     - 0.0
     - +2.1 ps FF (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 104,266 cells in all, 54,098 placed at the top
     - 7,202.9 at the top
   * - release-1.3c, make -k signoff, clean checkout, the release build (``release-1.3.rst``)
     - 93aa726
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, every own script:
       ``SIGNOFF PASS link_port``; ``SIGNOFF OPEN link_bridge`` on the
       ``tool:`` row; flat timing passes; skew across the hierarchy 92.1 ps
       SS, 75.4 ps FF; 34.682 mW at full load; utilization 54.26%
     - +6.0 (sign-off, top, SS)
     - 0.0
     - +2.1 ps FF (sign-off, top)
     - 0 (global route)
     - 0 (router)
     - 104,266 cells in all, 54,098 placed at the top
     - not read
   * - partition word gates, first routed partition (``release-1.4.rst``)
     - 01cb1c0 less the spine lead
     - link_port
     - routed, sign-off: port skew 50.45 ps against 50 at ``u_tx_lane[32]``
       (spine 52 ps ahead of the gated mean), one V1.S.2 DRC marker;
       core_clk skew 79.6 ps SS
     - 0.0
     - 0.0
     - +6.2 ps FF (sign-off)
     - 0 (global route)
     - 1 (KLayout deck)
     - 9,239 placed after the clock stage
     - 1,626.8
   * - release-1.4, make -k signoff, clean checkout, the release build (``release-1.4.rst``)
     - 01cb1c0
     - link_port and link_bridge
     - both levels to GDS, sign-off of both, every own script:
       ``SIGNOFF PASS link_port``; ``SIGNOFF FAIL link_bridge`` on shift-mode
       hold at FF (-12.2 ps into ``u_port2``) and open on the ``tool:`` row;
       flat timing fails in the shift mode at FF (-17.1 ps); skew across the
       hierarchy 73.8 ps SS, 72.6 ps FF; 24.549 mW at full load; idle 9.21%;
       utilization 58.99% and 54.24%
     - +8.7 (sign-off, top, SS)
     - 0.0
     - -12.2 ps FF, shift mode (sign-off, top); +1.4 ps FF functional
     - 0 (global route)
     - 0 (router)
     - 89,997 cells in all, 54,057 placed at the top, 8,985 a partition
     - 7,201.6 top, 1,623.7 partition
   * - release-1.5, make -k signoff, clean checkout at 5678621, continued at cd918c4 and eb50ed8 (``release-1.5.rst``)
     - eb50ed8
     - link_port and link_bridge
     - first pass: partition ``crossings`` fails on an unlisted synchronizer
       clear, top utilization 54.37%; second pass (band 0.508): top slew at
       SS 321.4 ps at one pin; third pass (ECO): ``SIGNOFF PASS link_port``,
       ``SIGNOFF OPEN link_bridge`` on the ``tool:`` row alone, every own
       script passes; 24.783 mW at full load; idle 9.22%; utilization 59.61%
       and 54.08%
     - +5.0 (flat, SS)
     - 0.0
     - pass, both modes, SS, TT and FF (sign-off, top); flat +0.2 ps shift FF
     - 0 (global route)
     - 0 (router)
     - 89,799 standard cells in all
     - 7,220.9 top, 1,640.8 partition
   * - release-1.6, top from synthesis at 409fd79 in a clone holding run release-1.5's build, sign-off at 074cf9d (``release-1.6.rst``)
     - 409fd79
     - link_bridge (link_port kept from release-1.5)
     - first top sign-off fails ``levels``, the partition's report being older
       than the AHB slave; partition and top signed off again:
       ``SIGNOFF PASS link_port``, ``SIGNOFF OPEN link_bridge`` on the
       ``tool:`` row alone, every own script passes; 24.862 mW at full load;
       idle 8.88%; utilization 59.61% and 54.17%
     - +5.1 (sign-off and flat, SS)
     - 0.0
     - pass, both modes, SS, TT and FF (sign-off, top); +1.2 ps FF, both modes
     - 0 (global route)
     - 0 (router)
     - 89,817 cells in all (sign-off's count)
     - 7,236.7 top, 1,640.8 partition

Records:

* ``first-synthesis.rst``: cell counts and the choice of ``NUM_DOMAINS``.
* ``scan-chain-ends.rst``: the 100 ps scan_in path and the chain plan that
  removed it.
* ``trial-placement.rst``: placed timing of both levels, and why the partition's
  TX figure is not yet a real miss.
* ``ci-checks.rst``: each CI flow check failing once on a damaged input.
* ``measurement-checks.rst``: each measurement script failing once on a bad
  input.
* ``make-signoff.rst``: ``make -k signoff`` in one piece from a clean checkout
  at commits e60a2b5, fa6bc61 and 525486d, and a second build at 525486d that
  repeated the first byte for byte.
* ``outline-closure.rst``: the outlines sized for the specified utilization,
  the partition's placement density, the run at a013e7b whose hold misses
  decided the top's repair margins, and the run at 30f94ac that met them.
* ``release-1.0.rst``: run release-1.0, ``make -k signoff`` at commit
  30f94ac, whose build inputs the release commit shares, and ``signoff run
  --release`` at both levels.
* ``eco-tx-reset.rst``: the TX reset ECO of release 1.1, its failing bench run
  on the release 1.0 RTL, the ECO stage on the released partition database,
  sign-off's ``[frozen]`` figures and the figures before and after.
* ``partition-route.rst``: the partition's clock tree, routing and sign-off,
  the failures on the way and their fixes.
* ``top-clock-tree.rst``: the top's first clock tree and the changes that took
  its registers from 594 ps to 466 ps.
* ``top-route.rst``: the top's clock tree and routing, the shift-mode balances
  between the levels and between hclk and core_clk, and the top's sign-off.
* ``rtl-freeze.rst``: the RTL freeze, its last changes and the coverage at it.
* ``release-1.2.rst``: release 1.2, the RTL with the TX reset fix, the
  partition's clock trials, and runs release-1.2a to release-1.2c with the
  causes and fixes of the top's failures.
* ``release-1.3.rst``: release 1.3, the power breakdown of release 1.2, the
  word-level clock gates, the trial builds of the top, runs release-1.3 to
  release-1.3c and the release build.
* ``release-1.4.rst``: release 1.4, the partition's word gates, the clock-stage
  attempts that placed them, the outlines derived again, the first routed
  partition, run release-1.4 and the trace of flat timing against the views.
* ``release-1.5.rst``: release 1.5, the three functional repairs and two
  found by their review, the tests that fail before each, the shift-mode
  balance between the levels, and run release-1.5 in its passes.
* ``release-1.6.rst``: release 1.6, the register access path between
  ``hclk`` and ``core_clk`` mended for core resets and ``hresetn``, the tests
  that fail before each repair, and run release-1.6.

The 12-domain run's -680 ps path came from a working copy of the AHB slave that
gated ``hreadyout`` with the raw ``hresetn``. That copy was never committed, and
the committed slave drives ``hreadyout`` from a register. ``images/`` holds the
layout pictures of the last placement of each level and of the routed
levels.
