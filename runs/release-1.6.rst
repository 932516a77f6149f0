Release 1.6
===========

Release 1.6 mends the register access path between ``hclk`` and ``core_clk``
so that an AHB transfer that meets a core reset ends with ERROR, or with OKAY
and a value that the register held, and lays the top out again. The
partition's RTL did not change, so its layout is release 1.5's. No feature was
added. The interfaces, the limits and the figures that the documents state
are those of release 1.5: at most 18 core cycles from the RX pins to the
release buffer, one flit every two core cycles, the last ``tx_clk`` edge
within 1.5 core cycles of ``core_rst_n``, the credit loop times and the idle
ratio.

Fault
-----

Since release 1.5 each ``reset_sync`` takes an assertion at the next edge of
its clock. In the core domain ``u_core_reset_sync`` made the register block
clear ``read_data_q`` at the second core edge after ``core_rst_n`` fell,
about 2 ns after the fall. The AHB side's copy, ``u_ahb_core_reset_sync``,
falls at the first ``hclk`` edge after the fall, and the slave's REQUEST
state sees it one edge later, up to 8 ns after the fall. A read whose
synchronized acknowledge was seen at an edge in between ended with OKAY and
loaded ``hrdata`` from the cleared register. In release 1.4 the AHB side's
copy fell at once with ``core_rst_n``, so the slave saw the reset at the first
``hclk`` edge after the fall. In silicon the slave samples the register while
the reset changes it, so any mix of old and cleared bits could be returned.

Repairs
-------

``read_data_q`` has no reset and loads only on a performed read while the
core domain is out of reset (24fb6d3). A read that the slave ends with OKAY
after the core domain has taken the reset now returns the value read at the
performing edge, which is the register's value before the reset. The
acknowledge and the read data are the only core-domain state that the AHB
side answers from, and clearing the acknowledge early can only turn an OKAY
into an ERROR.

A review of that repair against the requirements, with scratch simulations of
the slave, the register block and their synchronizers, found two more faults
and one false sentence (``doc/design_review.rst``, A1 to A3). Both faults are
mended in 409fd79:

* ``hresetn`` cleared the slave's address, direction and write data registers
  at the edge at which the slave took the reset, while the register block
  could still perform the request that the reset cut short. With the top's
  gate shut and 60 to 80 ps more on the request path than on the bus bits, a
  ``RATIO2`` write was performed with data 0 in 16 of 2,000 runs. These
  registers now have no reset and load only while the slave is out of reset.
* With the read data register now without reset, a write as the first
  transfer after power-up loaded ``hrdata`` from it and left ``hrdata``
  unknown until the first read. ``hrdata`` is now loaded on reads only.
* ``hresetn`` in a transfer's wait states, before any ERROR response has
  begun, ends the transfer with ``hreadyout`` 1 and ``hresp`` 0, as AHB-Lite
  asks of a slave in reset, while the specification said that the slave
  answers ERROR while its reset is asserted. The interface specification now
  states the outcome.

The crossing reasons of ``signoff/link_bridge.toml`` say what now holds each
bus: the transfer registers from the start of one transfer to the next,
through ``hresetn``, and the read data from one performed read to the next,
through a core reset.

Tests
-----

Each test below was seen to fail on the RTL before its repair and passes
after it, except ``write_first``, as its row says.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - What it checks
     - Seen to fail before the repair
   * - top bench run ``reset_read``
     - 104 single reads of ``ID`` and ``RATIO1`` (written with 0x00050003),
       with ``core_rst_n`` falling 0 to 25.5 ns after the edge that samples
       the address, every 0.5 ns, and held 10 ns. A read that ends with OKAY
       returns the value before the reset or the reset value.
     - at ee27280: ``read 000 with core_rst_n low 16.0 ns after its address
       was sampled: OKAY with 00000000, expected 4c42010b``, 6 checks. After
       the repair: 64 ERROR, 40 OKAY, each with the value before the reset.
   * - top bench run ``reset_write``
     - 104 ``RATIO2`` writes with the top's gate shut and ``hresetn`` held
       33 ns, falling every 0.25 ns across the data phase. ``RATIO2`` holds
       the old or the new value, the new one when the request rose before the
       slave took the reset, and ``RATIO3`` keeps its value. The core clock
       runs at 1.02 ns with one rising edge 30 ps ahead of the ``hclk`` edge
       that raises the request, which stands in for the request path's delay
       that a zero-delay simulation lacks.
     - at 24fb6d3: ``hresetn fell 4.125 ns into the data phase, with the
       request raised before the slave took it: RATIO2 reads 55551555,
       expected aaaa2aaa``, 16 checks. After the repair: 88 of 104 writes
       took effect and 16 kept the old value.
   * - ``make four-state``, first write
     - one ``LINK_CTRL`` write as the first transfer after the resets, ending
       with OKAY; no output unknown after the resets end
     - with 24fb6d3's slave: ``hrdata[31:0] 567.501 804 FAIL``, 1 of 16
       outputs unknown after the release
   * - top bench run ``write_first``
     - a write as the first transfer, then writes, two ERROR responses and
       reads, with ``hrdata`` checked for unknown values and each read for its
       value
     - does not fail on 24fb6d3 in sign-off, because Verilator has no unknown
       values. A scratch Icarus build of the bench without its FPGA links
       failed with ``first write: hrdata is xxxxxxxx``.

Run
---

Run release-1.6 is ``make`` of the top from synthesis at 409fd79 with 8
threads, in a clean clone whose build folder held run release-1.5's build, so
the content-hashed make rules kept the partition, whose inputs did not
change. Sign-off and the project's scripts ran in the same clone at 074cf9d,
whose changes since 409fd79 are tests and documents only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - 24fb6d3, ``make signoff-link_port``, top from synthesis
     - ``SIGNOFF PASS link_port`` (27 checks) on the release 1.5 layout. The
       top build was stopped at global routing when the review found A1 and
       A2.
   * - 409fd79, top from synthesis to GDS
     - 66 minutes. The ECO swapped 1,036 cells at SS and 2 at FF and stepped
       no ``scan_clk`` chain; the FF session ended at 1.2 ps of hold.
   * - 074cf9d, ``make signoff-link_bridge`` with the partition's sign-off
       kept from 24fb6d3
     - ``SIGNOFF FAIL link_bridge``: 26 checks pass, ``levels`` fails
       (``link_port: build/signoff/link_port/report.json says PASS, but
       changed since: rtl/top/ahb_slave.sv``), ``electrical`` open on the
       ``tool:`` row. The partition's sign-off must run at the commit of the
       top's, which is the order that ``make signoff`` keeps.
   * - 074cf9d, the project's scripts
     - every one passes: scan shift of both levels, four-state (RTL and
       netlist), flat timing in both modes at SS and FF, lane table, clock
       report, layout figures, idle power, power breakdown and hand-off
   * - 074cf9d, ``make signoff-link_port``, then ``make signoff-link_bridge``
     - ``SIGNOFF PASS link_port: 27 passed``. ``SIGNOFF OPEN link_bridge (not
       signed off): 27 passed; open: electrical``, the link ports' ``tool:``
       row alone (the same 272 ports). This is the release.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - release 1.5 (run release-1.5)
     - release 1.6 (run release-1.6)
   * - ``SIGNOFF`` link_port
     - PASS, 27 checks
     - PASS, 27 checks, the same layout
   * - ``SIGNOFF`` link_bridge
     - OPEN on the ``tool:`` row alone
     - OPEN on the ``tool:`` row alone, 27 checks pass
   * - top sign-off, setup (SS) / hold (FF)
     - +6.1 / +2.0 ps
     - +5.1 / +1.2 ps
   * - flat timing, setup (SS) / hold (FF, func and shift)
     - +5.0 / +2.0 and +0.2 ps
     - +5.1 / +1.2 and +1.2 ps
   * - full-load standard-cell power (estimate)
     - 24.783 mW
     - 24.862 mW
   * - idle over full load
     - 9.22%
     - 8.88%
   * - core_clk skew across the hierarchy, SS / FF
     - 96.8 / 66.4 ps
     - 91.7 / 60.1 ps
   * - insertion from the top pin, SS / FF
     - 479.5 / 289.9 ps
     - 454.3 / 271.6 ps
   * - lane table, RX / TX at SS, FF
     - 33.8, 17.5 / 17.6, 8.3 ps
     - 33.9, 17.5 / 17.3, 8.1 ps
   * - worst signal slew, top
     - 305.0 ps (SS)
     - 274.6 ps (FF)
   * - utilization, partition / top
     - 59.61% / 54.08%
     - 59.61% / 54.17%
   * - SLVT share
     - 2.9%, 2,562 of 89,799 cells
     - 2.8%, 2,498 of 89,817 cells
   * - bench figures
     - flit interval 2, RX to buffer 13 cycles
     - flit interval 2, RX to buffer 13 cycles

The partition's own TX slack, read again from its sign-off's timing at
074cf9d on the release 1.5 layout, is 23.08 ps setup and 21.84 ps hold at
SS, 38.03 ps hold at TT and 20.79 ps setup at FF, each above release 1.2's
22.55, 18.42, 36.71 and 18.77 ps, so its pending row is removed. Those are
the worst output setup and hold slacks of the ``tx_`` ports in sign-off's
``timing/func/<corner>/sta.tsv``.

Open and unchecked
------------------

* Hold at FF is 1.2 ps at the top in both modes, in sign-off and in flat
  timing. The ECO's hold step takes paths within 2 ps of hold and found no
  swap for the last one.
* Skew across the hierarchy fell to 91.7 ps at SS and stays within its
  100 ps limit. Why it rose from 73.8 ps in release 1.4 was not traced.
* ``reset_write`` depends on one core clock phase and a 2% slow core clock;
  no sweep of core phases was made. No OKAY read in ``reset_read`` returned a
  reset value, so that branch of its check is not exercised.
* A3 is text only: no test checks the response to ``hresetn`` in a
  transfer's wait states.
* ``write_first`` cannot fail in sign-off, which runs Verilator; the
  four-state simulation stands in for it. The top bench does not compile in
  Icarus Verilog 13.
* ``signoff run --release`` of both levels: run in the main checkout at 62c56e4 on this
  run's layouts, with the lock compared. ``SIGNOFF PASS link_port: 29
  passed``. ``SIGNOFF FAIL link_bridge (not signed off): 29 passed; failed:
  electrical``, on the ``tool:`` row alone, which the release bars do not let
  stay open.
