Measurement scripts on bad inputs
=================================

The four measurement targets (``make flat-timing``, ``lane-skew``,
``clock-report`` and ``layout-figures``) read the routed views by default. Before
those existed they were run on the placed databases of both levels, on the
partition's database after its clock tree (``build/link_port/7_cts.odb``), and
on netlists and SPEF written from those databases by ``write_verilog`` and
``estimate_parasitics -placement -spef_file``. The input paths were given on the
command line (``TOP_NETLIST``, ``TOP_SPEF``, ``PORT_NETLIST``, ``PORT_SPEF``,
``PORT_DB``, ``TOP_DB``).

Each script was run once on a bad input kept in ``tests/cases/measure/`` and
stopped ``make`` with exit code 2:

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - what the script printed
   * - ``flat_partition_pin/link_bridge.shift.sdc``: a scan budget on the
       partition pin ``u_port0/scan_in[0]``
     - ``make flat-timing SDC_DIR=tests/cases/measure/flat_partition_pin
       PORT_SDC_DIR=constraints MEASURE_MODES=shift MEASURE_CORNERS=SS
       CLOCKS=ideal``
     - ``Warning 1551 ... line 5, '*' is not a valid endpoint`` and
       ``set_max_delay 3000 -to {u_port0/scan_in[0]} matches no path in the
       flat read``
   * - ``lane_skew_tight.tcl``: TX lanes within 20 ps
     - ``make lane-skew MEASURE_LEVEL=link_port
       LIMITS_FILE=tests/cases/measure/lane_skew_tight.tcl``
     - ``link_port 20 TX SS 436.6 469.1 32.5 20 FAIL`` and 35 more TX rows, of
       which none fails at 70 ps
   * - ``clock_tree_tight.tcl``: tx launch within 300 ps
     - ``make clock-report MEASURE_LEVEL=link_port
       LIMITS_FILE=tests/cases/measure/clock_tree_tight.tcl``
     - ``core_clk insertion to the tx launch flops SS 320.9 300 FAIL``
   * - ``layout_figures_tight.tcl``: partition utilization 50%, no SLVT cell
     - ``make layout-figures MEASURE_LEVEL=link_port
       LIMITS_FILE=tests/cases/measure/layout_figures_tight.tcl``
     - ``utilization, cells and taps over the core 56.74% 50.0% FAIL`` and
       ``SLVT share, 66 of 11233 cells 0.6% 0.0% FAIL``

A limits file is sourced after the specification's limits and named in the
table's heading, so a table made with one is never taken for the real one.

Since commit 1ce884c flat timing counts a path with zero slack as met, as
sign-off does: a latch that borrows shows exactly 0.0 ps at its D pin and
passes the rest on, and the script had counted the rx_clk groups as failing
for it. Run again on the eighth attempt's routed netlist and SPEF (``make
flat-timing TOP_NETLIST=... TOP_SPEF=... MEASURE_CORNERS=SS
MEASURE_MODES=func``), it still fails there, on the -62.3 ps of setup from
the lockup latches (``setup core_clk -62.3 5 FAIL``), with the rx_clk groups
at 0.0 ps passing.

On the real inputs the scripts found these, which stand until the routed views
are measured:

* In the flat read, ``set_max_delay`` and ``set_false_path -hold`` on
  ``u_port*/core_rst_n`` and ``u_port*/rx_rst_n`` in
  ``constraints/link_bridge.func.sdc`` match nothing: a partition pin is a
  hierarchical pin there and ends no path. The reset paths stay bounded by the
  exceptions on the top's reset ports.
* In shift mode the partition's ``scan_en`` drives 2,551 scan-enable pins
  without a buffer after placement, so setup on ``scan_clk`` reads -105 ns with
  placement parasitics.
* Between the top's macros, the SRAMs stand 30.9 to 31.1 um from the
  partitions and the SRAM pairs 17.3 and 23.3 um apart, against 12 um. The
  partitions (6.05 um) and the two SRAMs of each pair (7.03 um) meet it.
* After the partition's clock tree, with placement parasitics at SS, 13 RX
  lanes read 60.1 to 68.5 ps between clock and data paths against 60, and
  ``tx_clk`` reaches its pin 435.6 ps after the partition's ``core_clk`` pin
  against 420. Every figure at FF passes.
* No database is routed yet, so the routing-layer rows fail as unchecked.
