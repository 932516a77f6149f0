Link bridge interface
=====================

The link bridge (``link_bridge``) joins four FPGA links of a prototyping hub. Each
FPGA sends 64-bit flits that carry Gray-coded FIFO pointers and request and
acknowledge toggles of a user design cut across the FPGAs. The bridge holds each
flit until the destination domain has reached the second virtual edge after the
flit's stamp, as a two-flop synchronizer would, and then sends it to the
destination FPGA. Runs therefore repeat cycle for cycle. Each link is served by a
hardened port partition (``link_port``), instantiated as ``u_port0`` to
``u_port3``. The top holds the crossbar, the release buffers, the per-domain phase
counters, the release schedulers and an AHB-Lite register block.

This document specifies what is seen at the ports and registers of both levels.
Where it and the design specification differ, this document holds.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Clock
     - Pins
     - Frequency
     - Relationship
   * - ``core_clk``
     - ``core_clk``
     - 1.0 GHz
     - Main clock, from the chip PLL. All core-side ports of both levels are
       sampled and driven on its rising edge.
   * - ``rx_clk<p>``
     - ``rx_clk<p>``
     - 500 MHz
     - Forwarded by FPGA ``p`` with its RX lanes. Asynchronous to ``core_clk``
       and to the other links.
   * - ``tx_clk<p>``
     - ``tx_clk<p>``
     - 500 MHz
     - Output. ``core_clk`` divided by 2 from its falling edge in partition
       ``p``, forwarded with the TX lanes, so synchronous to ``core_clk``.
   * - ``hclk``
     - ``hclk``
     - 250 MHz
     - AHB-Lite clock of the chip fabric. Asynchronous to ``core_clk``.
   * - ``scan_clk``
     - ``scan_clk``
     - 100 MHz
     - Scan shift only.

A link cycle is one period of a forwarded clock (2 ns) and carries one unit
interval (UI) after each of its edges. The design has two modes. In the
functional mode ``test_mode`` and ``scan_en`` are 0. In the scan shift mode both
are 1 and every register is clocked by ``scan_clk``.

Ports of link_bridge
--------------------

Link ``p`` (0 to 3) has its own set of link pins, named with the suffix ``p``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously.
   * - ``run_tick``
     - in
     - core
     - Virtual-cycle tick. Every cycle in which ``run_tick`` is 1 is one tick,
       so ticks may come in consecutive cycles.
   * - ``run_halt``
     - in
     - core
     - Halt, a level. Virtual time is frozen while it is 1.
   * - ``hclk``
     - in
     -
     - AHB clock.
   * - ``hresetn``
     - in
     -
     - AHB reset, active low, asserted asynchronously.
   * - ``hsel``
     - in
     - hclk
     - Slave select.
   * - ``haddr[11:0]``
     - in
     - hclk
     - Byte address.
   * - ``htrans[1:0]``
     - in
     - hclk
     - Transfer type.
   * - ``hwrite``
     - in
     - hclk
     - Write when 1.
   * - ``hsize[2:0]``
     - in
     - hclk
     - Transfer size. Only 2 (32 bits) is accepted.
   * - ``hwdata[31:0]``
     - in
     - hclk
     - Write data.
   * - ``hready``
     - in
     - hclk
     - Bus ready, qualifies the address phase.
   * - ``hrdata[31:0]``
     - out
     - hclk
     - Read data.
   * - ``hreadyout``
     - out
     - hclk
     - Slave ready. Low during wait states.
   * - ``hresp``
     - out
     - hclk
     - 0 OKAY, 1 ERROR.
   * - ``rx_clk<p>``
     - in
     -
     - Forwarded RX clock of link ``p``.
   * - ``rx_rst_n<p>``
     - in
     -
     - RX reset of link ``p``, active low, asserted asynchronously.
   * - ``rx_data<p>[31:0]``
     - in
     - rx_clk<p>
     - RX data lanes, DDR.
   * - ``rx_frame<p>``
     - in
     - rx_clk<p>
     - RX frame lane, DDR.
   * - ``tx_clk<p>``
     - out
     -
     - Forwarded TX clock of link ``p``.
   * - ``tx_data<p>[31:0]``
     - out
     - tx_clk<p>
     - TX data lanes, DDR.
   * - ``tx_frame<p>``
     - out
     - tx_clk<p>
     - TX frame lane, DDR.
   * - ``scan_clk``
     - in
     -
     - Scan shift clock.
   * - ``scan_en``
     - in
     -
     - Scan enable.
   * - ``test_mode``
     - in
     -
     - Selects ``scan_clk`` at every clock root.
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - Scan chain outputs.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Which partition chains
and which of the top's own registers it passes through is set by the flow and
given in the design specification (Scan). Every chain of both levels begins and
ends on a rising-edge register, so ``scan_in`` is sampled and ``scan_out``
changes at the rising edge of ``scan_clk``, and the lockup latches inside a
chain add no shift cycle.

Ports of link_port
------------------

Every output of the partition comes from a register. Every input other than
clocks, resets and test pins goes first to a register, with one exception:
``up_ready`` drives the load enable of the ``up_valid`` and ``up_flit`` register
directly, and with it the RX FIFO read and the owed-credit count. A registered
copy would let the offered flit move twice or halve the drain rate of the RX
FIFO, so the handshake keeps the direct path, and its input budget (300 ps after
the mean clock arrival) covers the enable of the 65 output registers, the read
pointer and the owed-credit counter.
No core-side port is timed on ``rx_clk`` or ``tx_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``rx_clk``
     - in
     -
     - Forwarded RX clock.
   * - ``rx_rst_n``
     - in
     -
     - RX reset, active low, asserted asynchronously.
   * - ``rx_data[31:0]``
     - in
     - rx_clk
     - RX data lanes.
   * - ``rx_frame``
     - in
     - rx_clk
     - RX frame lane.
   * - ``tx_clk``
     - out
     -
     - Forwarded TX clock.
   * - ``tx_data[31:0]``
     - out
     - tx_clk
     - TX data lanes.
   * - ``tx_frame``
     - out
     - tx_clk
     - TX frame lane.
   * - ``core_clk``
     - in
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously. It is also the link
       reset of the port.
   * - ``up_valid``
     - out
     - core
     - A received flit is offered to the top.
   * - ``up_flit[63:0]``
     - out
     - core
     - The offered flit.
   * - ``up_ready``
     - in
     - core
     - The top takes the offered flit in this cycle.
   * - ``dn_valid``
     - in
     - core
     - A flit for this port's TX queue, a pulse of one cycle.
   * - ``dn_flit[63:0]``
     - in
     - core
     - The flit sent with ``dn_valid``.
   * - ``dn_credit``
     - out
     - core
     - One TX queue entry freed, a pulse of one cycle.
   * - ``core_run``
     - in
     - core
     - The top may send flits. The partition may stop its core clock while
       this is 0 and it has no work.
   * - ``cfg_rx_train``
     - in
     - core
     - RX training, a level.
   * - ``cfg_tx_train``
     - in
     - core
     - TX training, a level.
   * - ``st_rx_locked``
     - out
     - core
     - RX training has locked and the lane offsets are stored.
   * - ``st_rx_error[3:0]``
     - out
     - core
     - Sticky RX error flags (see below).
   * - ``st_lane_offset[65:0]``
     - out
     - core
     - Stored offset of lane ``i`` in bits ``[2i+1:2i]``, lane 32 being the frame
       lane. It reads 0 while ``st_rx_locked`` is 0.
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     -
     - As at the top.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan_clk
     - Four scan chains.

``st_rx_error`` has these bits. Each is set by its event and stays set until RX
training is entered, an RX reset or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Event
   * - 0
     - Inconsistent training period.
   * - 1
     - RX FIFO overflow. A flit met a full FIFO and was dropped.
   * - 2
     - A flit arrived while the port was not enabled and was dropped.
   * - 3
     - A flit arrived with link active low in its own link cycle.

The status outputs are copies of ``rx_clk`` state, synchronized into
``core_clk``, so they follow their source by a few core cycles.

Partition handshakes
~~~~~~~~~~~~~~~~~~~~

Flits from the partition to the top use a valid and ready handshake. A flit moves
at a rising edge of ``core_clk`` at which ``up_valid`` and ``up_ready`` are both 1.
Once ``up_valid`` is 1, it and ``up_flit`` hold until that edge. ``up_ready`` is a
register output of the top and may be 0 in any cycle. It is 0 while the top is in
reset and while the top's clock gate is shut.

Flits from the top to the partition carry no ready. The top sends a flit
(``dn_valid`` for one cycle) only while it holds a credit for that partition's
TX queue. It holds 8 credits after core reset, spends one per flit sent and gets
one back with each ``dn_credit`` pulse. The partition pulses ``dn_credit`` once per
flit moved from the TX queue into the gearbox. The top raises ``core_run`` at least
2 cycles before it drives ``dn_valid`` to that partition. ``core_run`` is high
while ``run_halt`` is 0, while a flit for that partition is eligible, and while
any TX queue credit of that partition is spent, which covers every flit picked
for it and not yet moved into its gearbox. A ``dn_credit`` that reaches the
top's credit count in the cycle of a pick for that partition leaves the count
unchanged. A flit that enters the TX queue in the cycle in which the gearbox
takes the head is queued behind the remaining entries. A ``dn_valid`` that finds
the TX queue holding 8 flits is dropped, even in a cycle in which the gearbox
takes one. The top never sends one.

Flit format
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - ``[63:62]``
     - destination
     - Destination port, 0 to 3. A port may send to itself.
   * - ``[61:57]``
     - domain
     - Destination user clock domain, below ``NUM_DOMAINS``.
   * - ``[56:47]``
     - stamp
     - The destination domain's virtual time when the flit was sent, modulo
       1024.
   * - ``[46:0]``
     - payload
     - Carried unchanged.

``NUM_DOMAINS`` is read from the ``ID`` register. A flit whose domain is not below
``NUM_DOMAINS`` is dropped at the top's input and flagged in ``FLIT_ERROR``.

Link format
-----------

Each direction of a link has 32 data lanes, a frame lane and a forwarded clock.
Data are double data rate. Lane ``i`` (0 to 31) carries flit bit ``32+i`` in the UI
sampled on the clock's rising edge and bit ``i`` in the UI sampled on its falling
edge. Within a link cycle the rising-edge UI comes first. One flit passes in one
link cycle, so each direction carries 32 Gb/s.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Frame lane UI
     - RX (FPGA to bridge)
     - TX (bridge to FPGA)
   * - rising edge
     - flit valid
     - flit valid
   * - falling edge
     - link active
     - credit

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Timing at the pins
   * - RX lanes
     - Centre aligned. Data are valid from 350 ps before to 350 ps after each
       ``rx_clk<p>`` edge.
   * - TX lanes
     - Every transition of a lane falls within 70 ps of the midpoint between two
       ``tx_clk<p>`` edges.
   * - AHB inputs
     - Input delay 1.8 ns from ``hclk``.
   * - AHB outputs
     - Output delay 1.6 ns to ``hclk``.
   * - ``run_tick``, ``run_halt``
     - Input delay 450 ps from ``core_clk``.

The RX and TX figures hold at the pins, against the forwarded clock. The AHB
and run-control delays count from the mean arrival of ``hclk`` or ``core_clk``
at the block's registers, as the integration notes describe.

Link protocol
-------------

Normal operation
~~~~~~~~~~~~~~~~

A sender marks each link cycle that carries a flit with the valid bit of the
frame lane. The data lanes of a link cycle without valid are ignored. The FPGA keeps
link active high from at least 4 link cycles before the first flit after an idle
period until the link cycle of its last flit. The bridge stops the RX clock of a
port 8 link cycles after the last frame activity and starts it again on the first
frame bit that is 1 (valid or link active), so early link active lets the data
lanes' capture registers run before the first flit arrives. A flit whose link cycle has
link active low sets ``st_rx_error[3]``. It is still taken if the port's RX clock
was running at the edges that captured it, and dropped otherwise, without a
credit.

The bridge sends a flit with TX valid set, the flit's upper half in the UI centred
on a rising edge of ``tx_clk`` and its lower half in the following UI, centred on
the falling edge.
When the TX side has neither a flit nor a credit to send, all TX lanes and the
frame lane are 0. ``tx_clk`` runs at all times except during a core reset and its
restart hold.

Credits
~~~~~~~

Flow control from each FPGA to the bridge uses one credit type. Each port has a
16-entry RX FIFO, and the FPGA may have at most 16 flits in that FIFO and the
capture pipeline before it. The FPGA holds the full 16 credits when its link
reset ends, spends one per flit sent and gets one back with each credit bit on
the TX frame lane. The bridge owes one credit for every flit read out of the RX
FIFO and sends owed credits at one per link cycle, independent of TX flits. The
owed count never exceeds the FIFO depth. The credit bit for a flit reaches the
TX pins at most 16 ns (8 link cycles) after the flit's last UI at the RX pins,
so a port takes one flit per link cycle if the FPGA sends the flit that spends
a credit with its last UI at the RX pins within 16 ns of that credit bit.

A flit that meets a full RX FIFO is dropped and sets ``st_rx_error[1]``. The flits
already in the FIFO are kept. This can only happen when the FPGA violates the
credit rule, and no credit is owed for the dropped flit.

There is no flow control from the bridge to an FPGA. The FPGA must take one flit
in every link cycle.

Training
~~~~~~~~

Training measures each RX lane's offset and aligns the lanes. Both directions use
the same pattern on all 33 lanes, including the frame lane. In link cycles ``n``
with ``n mod 4 = 0`` the rising-edge UI is 1 and the falling-edge UI is 0, and every
other UI is 0, so each lane carries one marker every 8 UI. A sender repeats the
pattern for as long as the receiving side trains. On the TX lanes ``n`` counts
from the first rising edge of ``tx_clk`` after it starts or restarts, so the
first link cycle of a training link carries a marker.

Each RX lane has an offset of 0, 1 or 2 UI, which is how late it arrives with
respect to the ideal alignment to ``rx_clk``. The port captures each lane on both
clock edges and keeps the current and previous pair of UIs, four UIs
``u2``, ``u3``, ``u4``, ``u5`` in time order. A lane with offset ``k`` delivers
``u[2+k]`` as its rising-edge bit and ``u[3+k]`` as its falling-edge bit, so every
lane is aligned to the latest arrival.

RX training runs while ``cfg_rx_train`` is 1. A free-running two-bit link-cycle
counter ``c`` gives each lane a marker phase ``2c`` for a marker in the rising-edge
slot and ``2c + 1`` for one in the falling-edge slot, from 0 to 7. The port checks
every period of four link cycles.

#. Every lane must show exactly one marker in the period.
#. The lanes' phases are collected into an 8-bit mask. The reference phase ``e``
   is the one even value for which every set bit of the mask lies in
   ``e``, ``e+1`` or ``e+2`` (modulo 8) and at least one lies in ``e`` or
   ``e+1``.
#. The offset of lane ``i`` is ``(p_i - e) mod 8``.

A period that breaks rule 1 or has no reference phase is inconsistent and
restarts the lock count. It sets ``st_rx_error[0]`` when it and the period
before it both held at least one marker. The period in which the pattern begins
may catch only the lanes ahead of the period edge, so it is not an error by
itself, while a lane that is dead or more than 2 UI late fails every period and
is flagged from the second. Lanes that carry anything but idle zeros or the
pattern during training also set the flag. A consistent period whose offsets
differ from the previous period's restarts the lock count without a flag. After
8 consecutive consistent periods with equal offsets, the offsets are stored and
``st_rx_locked`` is set. From then on the periods are not checked, so the FPGA may
stop the pattern, and the lock holds until training is entered again or an RX
reset.

While ``cfg_rx_train`` is 1, frame bits are not read as valid or link active and
no flit is written to the RX FIFO. When ``cfg_rx_train`` rises,
``st_rx_locked``, ``st_rx_error`` and the port enable are cleared. When it falls
while ``st_rx_locked`` is 1, the port is enabled and takes flits. When it falls
unlocked, the port stays disabled. A flit that arrives while the port is not
enabled and not training is dropped and sets ``st_rx_error[2]``.

TX training runs while ``cfg_tx_train`` is 1. The port then sends the pattern on
its 33 TX lanes instead of flits, credits or idle values. Flits in the TX queue
and owed credits wait and are sent after ``cfg_tx_train`` falls. The change
between pattern and normal output happens at a link-cycle boundary and never
splits a flit.

Release rule and run control
----------------------------

Each domain ``x`` has a 10-bit virtual time ``V[x]``, a 16-bit phase accumulator
``A[x]`` and a ratio of numerator ``N[x]`` and denominator ``M[x]``, both 16 bits,
with ``1 <= M[x]`` and ``N[x] <= M[x]``. ``run_tick`` and ``run_halt`` are sampled
together at each rising edge of ``core_clk``. A tick is applied when ``run_tick`` is
1 and ``run_halt`` is 0 in the same cycle, and a tick while halted is ignored. On
each applied tick, every domain computes ``A[x] + N[x]``. If the sum is at least
``M[x]``, ``A[x]`` takes the sum less ``M[x]`` and ``V[x]`` advances by 1 modulo
1024, which is one virtual edge. Otherwise ``A[x]`` takes the sum. A domain thus
advances at most once per tick. ``N[x] = 0`` stops the domain, and
``N[x] = M[x]`` advances it on every tick. ``V[x]`` and ``A[x]`` take their new
values at the first ``core_clk`` edge after the edge that samples the tick, and a
flit made eligible by that edge can be picked in the cycle that follows the
next edge.

A flit of domain ``x`` with stamp ``s`` is eligible when ``(V[x] - s) mod 1024`` lies
in ``[2, 513]``, that is from the second virtual edge after its stamp. A flit that
arrives with the difference in ``[0, 1]`` or ``[514, 1023]`` waits until it becomes
eligible. Each destination releases at most one flit per link cycle.

The release order at each destination is defined as follows.

* Flits of one domain leave in non-decreasing stamp order.
* Flits of one source with one domain and one stamp leave in their arrival
  order.
* Flits of different domains that are eligible together leave in an order that
  is free. The bridge serves the domains in turn.
* Flits of different sources with equal stamps leave in an order that is free.

While ``run_halt`` is 1 virtual time is frozen, but the bridge keeps taking flits
and keeps releasing flits that are already eligible. When ``run_halt`` has been 1
long enough for the pipelines to drain, the clocks of idle logic stop, and the
forwarded clocks keep running.

Register interface
------------------

The register block is an AHB-Lite slave with 32-bit registers at word-aligned
byte addresses. Reserved bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 36 20

   * - Address
     - Register
     - Access
     - Fields
     - Reset value
   * - ``0x000``
     - ``ID``
     - RO
     - ``[31:16]`` 0x4C42, ``[15:8]`` version, ``[7:0]`` ``NUM_DOMAINS``
     - 0x4C4201NN with NN = ``NUM_DOMAINS`` (0x4C42010B at 11 domains)
   * - ``0x004``
     - ``LINK_CTRL``
     - RW
     - ``[3:0]`` ``cfg_rx_train`` of ports 3 to 0, ``[11:8]`` ``cfg_tx_train`` of
       ports 3 to 0
     - 0
   * - ``0x008``
     - ``LINK_STATUS``
     - RO
     - ``[3:0]`` ``st_rx_locked`` of ports 3 to 0
     - 0
   * - ``0x00C``
     - ``FLIT_ERROR``
     - RW1C
     - ``[3:0]`` a flit from source port 3 to 0 had a domain not below
       ``NUM_DOMAINS`` and was dropped
     - 0
   * - ``0x010 + 4p``
     - ``PORT_STATUS<p>``
     - RO
     - ``[3:0]`` ``st_rx_error``, ``[4]`` ``st_rx_locked`` of port ``p``
     - 0
   * - ``0x020 + 16p + 4w``
     - ``LANE_OFFSET<p>_<w>``
     - RO
     - ``st_lane_offset[32w+31:32w]`` of port ``p`` for ``w`` = 0 and 1, and
       ``st_lane_offset[65:64]`` in ``[1:0]`` for ``w`` = 2
     - 0
   * - ``0x080``
     - ``RUN_STATUS``
     - RO
     - ``[0]`` halted (registered ``run_halt``)
     - 0
   * - ``0x090 + 4d``
     - ``BUFFER_USED<d>``
     - RO
     - ``[8:0]`` release buffer entries in use for destination ``d``, 0 to 256
     - 0
   * - ``0x100 + 4x``
     - ``RATIO<x>``
     - RW
     - ``[15:0]`` ``N[x]``, ``[31:16]`` ``M[x]``
     - 0x00010000
   * - ``0x200 + 4x``
     - ``VTIME<x>``
     - RO
     - ``[9:0]`` ``V[x]``, ``[31:16]`` ``A[x]``
     - 0

``RATIO<x>`` and ``VTIME<x>`` exist for ``x`` below ``NUM_DOMAINS``. Every other
address in the 4 KB window is unmapped. A write to ``RATIO<x>`` also clears
``A[x]`` and leaves ``V[x]`` unchanged. ``VTIME<x>`` returns ``V[x]`` and ``A[x]`` as
they were at one core clock edge. ``FLIT_ERROR`` bits are cleared by writing 1.
The version field is 0x01.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are 1 at a rising edge
of ``hclk``. IDLE and BUSY transfers get a zero-wait OKAY response. The slave
passes each accepted transfer to the register block in the core domain through a
four-phase request and acknowledge handshake and holds ``hreadyout`` at 0 until the
handshake returns. Every accepted transfer has between 5 and 8 wait states,
depending on the phase between the clocks, on whether the top's clock gate is
shut and on whether the handshake of the previous transfer has returned to
zero. A read returns the value that the register held before the core clock
edge at which the register block performs it, so an update by the hardware at
that same edge is seen by the next read. A write takes effect at one core clock
edge. Transfers are performed one at a time in the order in which they are
accepted. The slave takes no transfer while ``hreadyout`` is 0 and raises the
request of a transfer only after the handshake of the one before has returned
to zero, so a read that follows a write to the same register returns the
written value.

A transfer gets the two-cycle ERROR response (``hresp`` 1 with ``hreadyout`` 0,
then ``hresp`` 1 with ``hreadyout`` 1) and has no effect in the cases below. A
bad ``RATIO`` value is found in the data phase, so that ERROR follows one wait
state, and so may the ERROR of a transfer whose address phase is sampled at the
first ``hclk`` edge after ``core_rst_n`` falls. All other errors start in the
cycle after the address phase.

* the AHB slave is in reset,
* the core domain is in reset,
* the address is unmapped,
* ``hsize`` is not 2 or the address is not word aligned,
* a write to a register of access type RO,
* a write to ``RATIO<x>`` with ``M`` equal to 0 or ``N`` greater than ``M``.

Resets
------

A reset input may be asserted at any time. Each domain that it resets takes the
assertion at one edge of its clock, the second or third edge after the input
falls (the top's gated registers one edge later), and the release two edges
after the input rises, through a two-flop synchronizer. Only the TX lanes and ``tx_clk`` take a core reset at once, as
described under requests that meet. A reset input must stay asserted for
at least 8 cycles of its domain's clock, and that clock must run during those
cycles. All three resets are asserted together at power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - Discards every flit in the RX FIFOs, the partition output registers, the
       top's input queues, the release buffers and the TX queues and gearboxes,
       but for a flit whose link cycle has passed its ``tx_clk`` rising edge,
       which completes (requests that meet).
       Returns every ``V[x]`` and ``A[x]`` to 0 and every register to its reset
       value, so ``N[x]`` is 0 and ``M[x]`` is 1. Clears
       ``st_rx_error`` and owed credits and returns the top's TX queue credits to
       8. It is also a link reset of every port. ``tx_clk`` stops at 0 and the TX
       lanes are held at 0. The RX FIFO write sides are held in reset, so no
       flit is taken. After ``core_rst_n`` has been released in the core domain, the
       port keeps this state for a further 128 core cycles (the link restart
       hold), then releases the RX FIFO write side and restarts ``tx_clk`` 16
       core cycles later. Training results (the lane offsets, ``st_rx_locked`` and the port
       enable) are kept, so the link runs again without training. RX training
       in progress ends without enabling the port, which must then be trained
       again.
   * - ``rx_rst_n<p>``
     - Resets the capture and deskew logic, the training results, the port enable
       and the RX FIFO write side of port ``p``. Its synchronized copy in the core
       domain resets the FIFO read side and clears the owed credits, which are
       never sent. The port then takes no flit until it has been trained again.
       Flits that have already left the RX FIFO are delivered. The TX side of the
       port keeps running.
   * - ``hresetn``
     - Resets the AHB slave and its side of the handshake. A transfer in progress
       ends with ``hreadyout`` 1 and ``hresp`` 0, as AHB-Lite asks of a slave in
       reset, and a read ended so returns 0. An ERROR response that has begun
       ends with its second cycle. A write takes effect if the slave had raised
       its request before it took the reset, otherwise not. Register contents
       are kept. The first transfer after the reset waits until the core side
       has finished any handshake that the reset cut short.

From the third rising edge of ``hclk`` after ``hresetn`` falls, or the fourth if
it falls within the setup time of the first, while it stays asserted and no
transfer starts, ``hreadyout`` is 1 and ``hresp`` is 0. The slave leaves reset
through its two-flop reset synchronizer
at the second rising edge of ``hclk`` after ``hresetn`` rises, and the reset
ends there. A transfer whose address phase is sampled at that edge or earlier
gets the ERROR response and has no effect. The first transfer taken is one whose
address phase begins at that edge or later. The AHB side
sees the core reset through its own synchronized copy, which is released two
``hclk`` edges after ``core_rst_n`` rises and therefore after the core domain. A
transfer whose address phase meets that copy asserted gets ERROR, and every
transfer that is accepted finds the register block running.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Flits of different domains eligible together at one destination
     - One flit is released per link cycle. The order is free.
   * - Flits of different sources with equal stamps, one destination and
       domain
     - Both are released. The order is free.
   * - Flits of several sources for one destination in one cycle
     - The top appends at most one flit per cycle per destination and serves
       the waiting sources in turn, so a source waits for at most three flits
       of others. Which source goes first is free. Flits of one source keep
       their order. A source that must wait sees ``up_ready`` low, its RX FIFO
       fills and its FPGA runs out of credits. No flit is lost.
   * - A source's flit waits for its destination while the source's next
       flit is for another destination
     - A flit that waits in its destination's append register holds no
       source. A flit that waits for that register holds its source's later
       flits, because the top takes each source's flits in their order of
       arrival. Other sources are not held.
   * - Release buffer of a destination full
     - Appends to that destination wait until an entry is freed. The sources
       wait as above.
   * - Append and release on one list in one cycle
     - Both take effect. The released flit leaves and the appended flit stays in
       the list in its stamp order. No flit is lost or released twice, and no
       buffer entry leaks.
   * - ``RATIO<x>`` write and an applied tick in one core cycle
     - The tick uses the old ``N[x]`` and ``M[x]``, and the write then sets the new
       ratio and clears ``A[x]``.
   * - ``RATIO<x>`` write while domain ``x`` runs
     - The write takes effect between two ticks. Because it crosses from
       ``hclk``, which tick it follows is free. A repeatable run writes ``RATIO``
       only while ``run_halt`` is 1.
   * - Register read and an update of that register by the hardware at one
       core edge (an applied tick on ``VTIME``, an append or release on
       ``BUFFER_USED``, a dropped flit on ``FLIT_ERROR``, a status change)
     - The read returns the value from before the update.
   * - Two AHB transfers to one register, back to back
     - They are performed in the order in which they were accepted, the second
       only after the first's handshake has returned to zero. A read that
       follows a write returns the written value.
   * - Virtual edge of domain ``x`` and a pick of a flit of ``x`` in one core
       cycle
     - The pick follows the eligibility from before the edge. A flit that the
       edge makes eligible can be picked from the cycle after the next edge. A
       flit picked in that cycle is released even if the edge takes it out of
       the window.
   * - Tick in the first cycle with ``run_halt`` at 0
     - Applied like any other tick. A tick in the last cycle with ``run_halt`` at
       1 is ignored.
   * - AHB transfer while the core domain is in reset
     - ERROR response, no effect.
   * - AHB transfer whose address phase is sampled at the first or second
       ``hclk`` edge after ``hresetn`` rises
     - ERROR response, no effect.
   * - Core reset during an AHB transfer in wait states
     - The transfer ends with ERROR, or with OKAY if the reset comes in its
       last wait state. Such a write has taken effect before the reset, and
       such a read returns the value that the register held before the reset.
   * - AHB transfer in the first ``hclk`` cycles after ``core_rst_n`` rises
     - ERROR until the AHB side's copy of the core reset is released, OKAY
       after it.
   * - ``FLIT_ERROR`` bit set by a dropped flit and cleared by a write in one
       core cycle
     - The bit stays set.
   * - Core reset during the ``LINK_CTRL`` write that clears ``cfg_rx_train``
       of a locked port
     - Whatever the write's response, the port may be left disabled, and it is
       then trained again. A core reset after the write's last wait state
       leaves the port enabled.
   * - Core reset while ``cfg_rx_train`` is 1
     - Training ends, the port stays disabled and the link must be trained
       again. The pattern that the FPGA may still send is never taken as flits.
   * - Flit and credit for one FPGA in one link cycle
     - Both are sent, in their own UIs of the frame lane.
   * - RX training entered while flits arrive
     - Flits already in the RX FIFO are delivered and credited. Flits written
       after the port has seen ``cfg_rx_train`` rise are dropped without a
       credit. They can set only ``st_rx_error[0]``, by the rule for
       inconsistent periods. The FPGA's credit count is then wrong, so the link
       is restarted with an RX reset.
   * - TX training entered while flits are queued
     - The current flit completes. Queued flits and owed credits wait until
       ``cfg_tx_train`` falls.
   * - RX reset while flits arrive
     - Flits in the capture logic and the RX FIFO are discarded. Flits already
       passed to the top are delivered. A flit read out of the RX FIFO at the
       core edge at which the reset's copy in the core domain resets the read
       side is delivered, and no credit is sent for it.
   * - RX reset and core reset overlapping
     - Each has its own effect. ``tx_clk<p>`` restarts at the end of the link
       restart hold whether or not ``rx_rst_n<p>`` is still asserted, and the
       port takes no flit until it has been trained again.
   * - Core reset while a link cycle is on the TX lanes
     - The FPGA receives each link cycle whole or not at all. A link cycle
       starts at the rising edge of ``core_clk`` that launches its upper
       half, and ``tx_clk`` rises half a core cycle later. Asserted before
       that ``tx_clk`` rising edge, the reset suppresses it, and the FPGA
       sees no edge of the link cycle. Asserted after it, the reset lets the
       link cycle complete: the lower half and credit bit are launched at
       the next rising edge of ``core_clk``, and ``tx_clk`` falls at the
       falling edge after that. The lanes are 0 from the next edge that
       would start a link cycle. A flit completed in this way is delivered,
       although the reset discards every flit behind it. A reset that
       reaches ``u_tx_clk_out`` within its setup time of that rising edge may
       have either effect. The last ``tx_clk`` edge comes at most 1.5 core
       cycles after ``core_rst_n`` is asserted.
   * - Flit with a domain not below ``NUM_DOMAINS``
     - Dropped at the top's input. The source port's ``FLIT_ERROR`` bit is set and
       the credit is returned.

Obligations of the FPGAs and the run controller
-----------------------------------------------

The bridge behaves as specified only if each FPGA and the run controller that
drives ``run_tick`` and ``run_halt`` follow these rules.

* The FPGA sends a flit only while it holds a credit, and sets its credit count
  to the full 16 when a link reset ends.
* The FPGA raises link active at least 4 link cycles before the first flit after
  an idle period and keeps it high until its last flit.
* The FPGA takes one flit in every link cycle from the bridge. It has no means to
  slow the bridge down.
* After a core reset the FPGA detects a stopped ``tx_clk<p>`` within 8 link cycles
  (16 ns), stops sending and flushes its output pipeline within 32 link cycles
  (64 ns) of the last ``tx_clk<p>`` edge. It resumes with full credits when
  ``tx_clk<p>`` restarts.
* After an RX reset the FPGA sends the training pattern until software has seen
  ``st_rx_locked``, then sends idle lanes. Software clears ``cfg_rx_train`` only
  after the last marker has passed, at least 8 link cycles after the pattern
  stops, so that no marker is taken as a flit. The FPGA may raise link active
  as soon as the ``LINK_CTRL`` write that clears ``cfg_rx_train`` has
  completed.
* To retrain a running link without an RX reset, software sets
  ``cfg_rx_train`` while the FPGA sends idle lanes, and the FPGA starts the
  pattern once that write has completed.
* The FPGA's receive side trains on the bridge's TX pattern while software holds
  ``cfg_tx_train`` at 1.
* ``rx_clk<p>`` runs whenever ``rx_rst_n<p>`` is released and for at least 8 of its
  cycles while ``rx_rst_n<p>`` is asserted.
* Each FPGA keeps its own copy of every destination domain's virtual time by the
  same tick, halt and ratio rule, and stamps each flit with that copy. Ratio
  changes are made while halted, at the same point in both copies.
* The run controller spaces the ticks so that every flit stamped ``s`` for domain
  ``x`` is in the release buffer before ``V[x]`` reaches ``s + 2``, and every flit
  eligible at one virtual edge has left before the next. The bridge takes at most
  18 core cycles from the RX pins (last UI of the latest lane) to the release
  buffer write when sources do not contend for a destination.
* The FPGAs and the run controller keep at most 256 flits for one destination
  waiting for release.
* For one destination and domain, every flit stamped ``s`` reaches the bridge before
  any flit stamped ``s + 2`` from any source.
