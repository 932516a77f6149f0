Link bridge design specification
================================

The link bridge joins the four FPGA links of a prototyping hub chip in ASAP7 at a
1.0 GHz core clock. Each FPGA sends 64-bit flits that carry the Gray-coded
pointers and request and acknowledge toggles of FIFOs where a cut crosses a user
clock domain boundary. The bridge buffers every flit and releases it at the
destination domain's second virtual edge after its stamp, so a run of the
prototype repeats cycle for cycle. IO cells and PLLs lie outside the block.

The ports, registers, link protocol and the outcome of requests that meet are
specified in the interface specification (``doc/interface.rst``). This document
describes how the design meets them.

Block overview
--------------

.. code-block:: text

            FPGA 0                FPGA 1
              |                     |
      +-------+-------+     +-------+-------+
      |    u_port0    |     |    u_port1    |      link_port (R0)
      | capture, FIFO |     | capture, FIFO |
      | TX queue, gear|     | TX queue, gear|
      +-------+-------+     +-------+-------+
              | up / dn             | up / dn
      +-------+---------------------+-------+
      | input queues, crossbar, release     |      link_bridge band
      | buffers u_rb0..3 (2 SRAMs each),    |
      | schedulers, phase counters,         |
      | AHB slave and registers             |
      +-------+---------------------+-------+
              | up / dn             | up / dn
      +-------+-------+     +-------+-------+
      |    u_port2    |     |    u_port3    |      link_port (MX)
      +-------+-------+     +-------+-------+
              |                     |
            FPGA 2                FPGA 3

A flit received on a link is captured, deskewed and assembled in its port
partition, crosses into ``core_clk`` through the RX FIFO and is offered to the
top. The top checks its domain, arbitrates among the sources for its destination
and appends it to a linked list in the destination's release buffer. The
destination's scheduler picks an eligible list head every cycle in which it has
a TX queue credit, reads it from the SRAM and sends the flit to the destination
partition, which queues it, splits it into two halves and launches it on the TX
lanes.

Partitioning
------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Instances
     - Contents
   * - ``link_port``
     - ``u_port0`` to ``u_port3``
     - DDR capture of 33 lanes, deskew and training, flit assembly, RX FIFO,
       credit return, TX queue, gearbox, DDR launch, ``tx_clk`` divider, clock
       gates and status synchronizers
   * - ``link_bridge``
     - top
     - input queues, crossbar, release buffers ``u_rb0`` to ``u_rb3`` with
       SRAMs ``u_ram0`` and ``u_ram1`` each, schedulers, phase counters,
       ``core_run`` and TX credit logic, AHB slave and register block

All logic on ``rx_clk`` and ``tx_clk`` lies in the partition, next to the link
pins, so the half-cycle and skew-matched paths are closed once and reused four
times. Every core-side output of the partition is a register, and every
core-side input is registered first except ``up_ready``, which the RX output
stage uses directly. The boundary therefore carries register-to-register paths
on ``core_clk`` only. The partition has no parameters and the same netlist
serves all four instances.

Port partition
--------------

RX capture and deskew
~~~~~~~~~~~~~~~~~~~~~

Each of the 33 RX lanes (``u_rx_lane[0]`` to ``u_rx_lane[32]``, lane 32 being the
frame lane) has a ``lane_capture`` cell with a rising-edge register ``rise_q`` and
a falling-edge register ``fall_q`` placed at its pin. Both are registered
again as a pair on the next rising edge, which makes the ``fall_q`` path a
half-cycle path of 1 ns. The pair and the previous pair form a window of four
UIs, and a multiplexer per lane (``rx_deskew``) selects the two UIs given by the
lane's stored offset. The selected 66 bits of the 33 lanes are registered as the
assembled flit, valid bit and link active bit. The data lanes' capture registers
are on the gated ``rx_clk``, the frame lane's on the ungated branch.

Training logic runs on the same window. A two-bit link-cycle counter gives the
marker phase of each lane, an 8-bit mask collects the phases of a period, and the
reference phase and the per-lane offsets follow the rule of the interface
specification. The check is pipelined over the period that follows: the mask
and phases are taken in the cycle after the period, the reference phase and the
consistency in the next, and the offsets and lock count in the third. A period
counts only when training covered all four of its cycles. The second stage also
keeps whether the period and the one before it held any marker, and an
inconsistent period sets ``st_rx_error[0]`` only when both did. The period in
which the pattern begins may catch only the lanes ahead of its edge, so it
restarts the lock count without a flag. A lock counter counts consistent
periods with equal offsets. Once locked, the check stops. The
offsets, the lock flag and the port enable (``rx_training``) are registers in
the gated ``rx_clk`` domain, reset only by the RX reset, so a core reset keeps
them.

A flit is written into the RX FIFO when it is valid, the port is enabled and not
training, the FIFO is not full, and the RX gate passed the edges that captured
it (``rx_write_control``). A 4-bit history of the gate enable on the ungated
branch tells the last. The sticky error flags are set in the same unit.

Leaving training enables the port two edges after the training request falls,
and only if the port is locked and the core side's link reset has not been seen
meanwhile. The core reset clears ``cfg_rx_train`` and reaches the RX side as the
link reset through another synchronizer, so the two may arrive one edge apart,
and the wait keeps a core reset from enabling the port. Until the decision is
made the port counts as training, so no flit is taken.

RX FIFO and credits
~~~~~~~~~~~~~~~~~~~

The RX FIFO holds 16 flits of 64 bits in registers. It follows the Gray-pointer
scheme of the paper on asynchronous routing for multiple-clock-domain FPGAs
(section 4, Proposed scheme). Each side keeps a 5-bit binary pointer and its Gray
copy, and each Gray pointer passes through a two-flop synchronizer into the
other clock before the full and empty tests. The write side runs on the gated
``rx_clk`` and the read side on the gated ``core_clk``. The synchronizers sit on the
ungated branch of the receiving clock, so a pointer change is seen even while the
receiving side's gate is shut and can open it.

The entries are registers, written on the gated ``rx_clk`` and read through a
one-hot read select, so the read multiplexer is one AND-OR level per bit. An
entry is written two synchronizer stages before its pointer is seen, so it is
stable when read.

A flit leaves the FIFO into the partition output register (``up_valid``,
``up_flit``), which holds it until the top takes it. The FIFO is read when it is
not empty and the output register is empty or being taken, so ``up_ready`` from
the top drives the output register's load enable, the read pointer and the
owed-credit count without a register of its own. A registered copy would move
the offered flit twice or halve the drain rate. Each read increments the
owed-credit counter (0 to 16) in the gearbox, which sends one owed credit in the
falling-edge UI of the frame lane in every link cycle while the count is not
zero.

The FIFO depth follows from the credit loop. One FPGA sends one flit per link
cycle, so it runs at full rate only if a credit comes back before it has spent
16. From the sampling of a flit's last UI the bridge needs 5 to 7 ns to write it
into the FIFO (7 ns when the latest lane has offset 0, because the deskew
window ends 2 UI later), up to 3 ns through the pointer synchronizer and the
read, and 4.5 to 5.5 ns to count the credit, load it at the next link-cycle
boundary and launch it in the falling-edge UI. That is at most 15.5 ns (7.75
link cycles) of register stages and clock phases, and with the ``rx_clk``
insertion and the TX launch delay about 16 ns at the pins. The 16 credits
cover 32 ns, so 16 ns (8 link cycles) are left for the FPGA, from the credit
bit to the last UI of the flit that spends it.

TX queue, gearbox and launch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flit from the top (``dn_valid``, ``dn_flit``) passes an input register and
enters an 8-entry TX queue (``tx_queue``). The gearbox (``tx_gearbox``) takes one
flit per link cycle from the queue, which pulses ``dn_credit`` for the freed
entry. It loads a new link cycle (flit, valid, credit, training state) at the
edge that launches the lower half of the previous one, then presents the upper
half with the valid bit in the core cycle whose middle holds the ``tx_clk``
rising edge and the lower half with the credit bit in the next. The 33 launch
registers (``u_tx_lane[0]`` to ``u_tx_lane[32]``) run on the rising edge of the
ungated ``core_clk``, one bit per core cycle per lane. The half-select is a
register on the ungated branch that follows the divider, and so is the link
cycle count that places the training markers, so the markers stay on link cycles
``n mod 4 = 0`` while the core gate is shut. The launch inputs are
formed from the gearbox registers and are 0 when it holds neither a flit nor a
credit, and in TX training they carry the pattern instead. A change into or out
of TX training takes effect at a load, so it never splits a flit.

The 8 TX queue credits of the top cover its credit loop. A credit is spent at the
pick in cycle ``k``. The flit reaches the output register at ``k+2``, the partition
input register at ``k+3`` and the queue at ``k+4``. It is taken into the gearbox at
``k+4`` or ``k+5``, and the credit returns through ``dn_credit`` and the top's input
register to the counter at ``k+7`` or ``k+8``. At one flit per link cycle 4 credits
are in flight, so 8 keep the destination at full rate with a margin of two.

Divider and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider register ``tx_div_q`` in ``u_tx_clk_div`` toggles on the falling edge
of ``core_clk`` and is held at 0 while the link is stopped. ``tx_clk`` leaves the
partition through ``u_tx_clk_out``, a ``lane_launch`` cell like those of the data
lanes but with a falling-edge register, so its edges fall in the middle of each
data bit. The divider and the 34 launch cells hang from the same last clock
buffers, so the only difference between the clock and data paths at the pins is
the edge of ``core_clk`` that launches them.

Link restart hold
~~~~~~~~~~~~~~~~~

A down-counter on the ungated core branch (``core_control``) is loaded with 144
by the synchronized core reset and counts down once it is released. At 128
cycles it releases the RX FIFO write side, through a synchronizer into
``rx_clk``, and at 144 it lets the divider run, so ``tx_clk`` restarts 16 core
cycles after the release, when the release has passed the synchronizer. A flit
sent on the restarted clock therefore always meets a running FIFO.

A core reset never cuts a link cycle. The launch registers take the core reset
only at an edge that would start a link cycle, that is while the half-select
calls for the upper half (``launch_reset_n`` in ``tx_gearbox``). ``u_tx_clk_out``
takes it at the first falling edge of ``core_clk``. A reset that arrives
between the launch of an upper half and the ``tx_clk`` rising edge half a core
cycle later holds ``tx_clk`` at 0, so the FPGA sees no edge of that link cycle,
and the lower half is launched onto lanes that no edge samples. A reset that
arrives after the rising edge leaves the lower half and credit bit to be
launched at the next rising edge of ``core_clk``, and the falling edge of
``tx_clk`` comes as usual. The lanes are 0 from the next edge that would start
a link cycle. So the last ``tx_clk`` edge comes at most one core cycle after the
reset reaches the launch registers through the clear of ``u_launch_reset_sync``.
That way took at most 0.35 ns at SS in the layout of release 1.1
(``runs/eco-tx-reset.rst``), so the last edge comes within 1.5 core cycles of
the assertion of ``core_rst_n``. A reset that reaches ``u_tx_clk_out`` inside
its setup window before a ``tx_clk`` rising edge lets that edge through or holds
it back, and the lanes carry the whole upper half either way.

The FPGA must stop sending and flush within 8 + 32 = 40 link cycles of the last
``tx_clk`` edge. The divider's run register is cleared at the first rising edge
of ``core_clk`` in reset, so ``tx_clk`` stops at the falling edge that follows.
The write side stays in reset for at least 8 + 2 + 128 = 138 core cycles (the
shortest reset, its synchronizer and the hold), 69 link cycles, which leaves 29
link cycles beyond the FPGA's bound.

Top
---

Input queues and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

Each source has a 2-entry input queue (``input_queue``). ``up_ready`` is a
register set when the queue will have space in the next cycle and the top's
clock runs, so a flit is never offered to a full queue or a shut gate. A flit
whose domain is not below ``NUM_DOMAINS`` is taken from the port and dropped,
and sets its source's ``FLIT_ERROR`` bit. The queue keeps only the domain bits
that ``NUM_DOMAINS`` needs. For each destination a round-robin arbiter
(``crossbar``) chooses one of the source queue heads that target it, and the
winner moves into that destination's append register when the register is free
or is being taken. A queue head waits until its own destination takes it, so
flits of one source reach each destination in their order of arrival.

Release buffer
~~~~~~~~~~~~~~

Each destination ``d`` has a release buffer ``u_rb<d>`` with two SRAMs,
``u_ram0`` and ``u_ram1``, each a ``sram_1r1w_128x64`` wrapper around the
``fakeregfile_128x64`` macro. Its 256 entries are shared by every domain and
every source. An entry index has 8 bits, the SRAM select followed by the 7-bit
address.

Pending flits are kept in linked lists, one per domain and stamp parity, so
2 x ``NUM_DOMAINS`` lists per destination. The parity split is needed because a
flit stamped ``s`` can arrive after one stamped ``s+1`` from another source, while
every flit stamped ``s`` arrives before any stamped ``s+2``. Each list is therefore
in stamp order, and its head decides.

.. list-table:: SRAM word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - ``[46:0]``
     - payload
   * - ``[54:47]``
     - index of the next entry in the list
   * - ``[63:55]``
     - stamp of the next entry without its parity bit

The word is exactly 47 + 8 + 9 = 64 bits. Each list (``release_list``) keeps in
registers its head index (8 bits), head stamp without the parity bit (9 bits),
tail index (8 bits), an occupied flag, a flag for a single entry, and an
eligible flag. Each domain has one more register that tells which of its two
heads is older. A counter per destination gives ``BUFFER_USED``.

Free entries are kept in a 128-bit map per SRAM (``free_pool``). The lowest free
entry of each group of 16 is registered, and the lowest group with a candidate
refills one of two candidate slots per cycle. The first slot is offered to the
append, so allocation needs no 128-bit search in one cycle. A candidate leaves
the map when it enters a slot, and a popped entry returns to the map after its
read.

Append and pop pipeline
~~~~~~~~~~~~~~~~~~~~~~~

An append passes three stages. The crossbar loads the append register. In the
allocation cycle the list's state after the next edge is formed from the list
registers and the write and pop stages, a candidate entry is taken, and the SRAM
write registers are loaded. In the write cycle ``k`` the SRAMs write at edge
``k+1`` and the list registers are updated at the same edge.

* If the list ``L = (x, s[0])`` is empty, the payload goes into the free entry
  ``e`` and ``L`` gets head ``e``, head stamp ``s``, tail ``e`` and the occupied
  flag.
* If ``L`` has tail ``t``, ``e`` is taken from the SRAM that does not hold ``t``
  where possible. The payload is written into ``e`` and the link fields
  ``{e, s[9:1]}`` into ``t`` at the same edge with masked writes, one on each
  SRAM, and the tail becomes ``e``. When only the SRAM that holds ``t`` has a
  candidate, the link is written one cycle later, and the append register takes
  no new flit in that cycle.

A pop of list ``L`` with head ``h`` picked in cycle ``k`` reads ``h`` at edge
``k+1``. At edge ``k+2`` the output register takes ``{d, x, head stamp, payload}``
and ``L`` loads its new head index and stamp (the stored stamp bits with ``L``'s
parity) from the read word, or empties when ``h`` was its only entry. Entry ``h``
returns to the free map at edge ``k+2``, after its read has completed, so it
can't be reallocated while it is read.

Appends and pops meet on one list, and four interlocks resolve it.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Interlock
   * - A
     - An append to ``L`` whose old tail is being popped (picked at ``k``,
       completing at edge ``k+2``) writes no link. When the pop completes, ``L``'s
       head loads from the append (entry and stamp) instead of the read word.
   * - B
     - A list may be picked while a link write into its head is due, at the
       edge of the read or, in the first cycle of a two-cycle append, at the
       next edge. The pick cancels that link write. When the pop completes,
       ``L``'s head loads the entry and stamp of the append, which the pop stage
       took from the write register at the pick, instead of the read word, and
       ``L`` does not empty.
   * - C
     - After a pick from domain ``x`` in cycle ``k``, neither list of ``x`` is
       picked in cycle ``k+1``.
   * - D
     - No SRAM entry is read at the edge at which it is written. This follows
       from A and B and is asserted in the model and the testbench.

Rule C keeps stamp order under backlog. Without it, a pick of the even list's
head stamped ``s`` in cycle ``k`` would leave that list unpickable in cycle
``k+1`` while its new head loads, and the odd list's head stamped ``s+1`` could
go first although the even list's new head is again stamped ``s``. The scheduler
holds every domain in cycle ``k+1``, because a destination sends at most one
flit per link cycle, so rule C holds without a term of its own. One domain still
sustains one flit every two cycles. Rule B holds no list back, so a list picked
at ``k`` is picked again at ``k+2`` also when its new head takes a link write at
the edge of that read.

The release-pipeline Murphi model runs this pipeline cycle by cycle with its
tables and exactly these interlocks.

Scheduler
~~~~~~~~~

Each destination has one scheduler (``release_scheduler``), which picks at most
one list per link cycle. It picks nothing in the cycle after a pick, which
keeps the TX queue short. Eligibility is kept in each list's eligible register,
so the pick needs no stamp arithmetic. When a head is loaded, from an append or from
the read word, its eligibility against ``V`` after that edge is computed and
loaded with it. When ``V[x]`` advances, the lists of ``x`` whose head stamp has
just reached ``V[x] - 2`` become eligible and those whose head has left the
window by reaching ``V[x] - 514`` stop being eligible. A list picked at ``k`` is
therefore eligible again at ``k+2`` when its next head is due.

Per domain, two registers hold whether either head is eligible and which
parity list goes first (the eligible one, or the older of two eligible heads).
They are loaded from the values that the list registers and the older-head
register take at the same edge, so the pick path starts at registers. A domain
requests when one of its heads is eligible. A round-robin arbiter over the
domains picks one when the destination holds a TX queue credit, and its one-hot
grant selects the head index for the SRAM read address. A register names the
list, if any, whose head has a link write due as rule B describes it, and when
the grant selects that list the pick cancels the write and marks the pop.
Credits are counted at the pick, so a pick in flight holds one.

Phase counters and run control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``run_tick`` and ``run_halt`` are registered together on the ungated branch of the
top's ``core_clk`` (``run_control``), and a tick is applied when the registered
tick is 1 and the registered halt is 0. A tick in the cycle that ends a halt is
therefore applied like any other. Each domain's phase counter
(``phase_counter``) adds ``N[x]`` to ``A[x]`` on an applied tick. The sum and
``A[x] + N[x] - M[x]``, formed by one carry-save layer and one adder, are computed
in parallel, and the sign of the second selects the new ``A[x]`` and the virtual
edge. The counter keeps ``V[x] - 2`` rather than ``V[x]``, because the eligibility
tests compare against it, and ``VTIME`` adds the 2 back. A ``RATIO`` write clears
``A[x]`` at the edge that takes the new ratio.

``core_run[d]`` is a register set while ``run_halt`` is 0, while a list for ``d``
will have an eligible head after the edge, and while a TX queue credit of ``d`` is
spent. A flit is picked at the earliest in the cycle after its head became
eligible and reaches ``dn_valid`` two edges after the pick, so ``core_run`` rises at
least two cycles before ``dn_valid``.

AHB slave and register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave (``ahb_slave``) runs on ``hclk`` and checks size, alignment,
the address map and the access type in the address phase, and the ``RATIO``
values in the data phase. It passes a transfer to the register block
(``register_block``) on ``core_clk`` with a four-phase request and acknowledge
handshake through two-flop synchronizers in each direction. The address,
direction and write data are held stable in ``hclk`` registers while the request
is high. The register block performs the access at one core edge, raises the
acknowledge with the read data registered, and drops it when the request falls.
The read data register has no reset. The slave takes it after the acknowledge
has crossed to ``hclk``, which can be after the core domain has taken a core
reset, and the register must then still hold the value that was read. The slave
loads ``hrdata`` on reads only.
A new request is raised only after the previous acknowledge has been seen low.
The slave answers ERROR itself to a transfer that starts while its own reset or
its synchronized copy of the core reset is asserted, and abandons a request when
the core reset's copy asserts. The address, direction and write data registers
have no reset either, because the register block can still perform a request
that ``hresetn`` cut short after the slave has taken the reset.

The shortest transfer has 5 wait states. The request is raised 2 ``hclk`` cycles
after the address phase, reaches the register block 2 to 3 core cycles later, is
performed in the next core cycle, and the acknowledge takes 2 ``hclk`` cycles to
come back. A shut top gate adds one core cycle, which can cost one more ``hclk``
cycle, and a request that must wait for the previous acknowledge to fall costs
up to two more.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - Clock
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - top west pin
     - 1.0 ns
     - Top tree, feeds each partition's ``core_clk`` pin.
   * - ``rx_clk0`` to ``rx_clk3``
     - partition ``rx_clk`` pin, from the FPGA
     - 2.0 ns
     - Asynchronous to all others.
   * - ``tx_clk0`` to ``tx_clk3``
     - divider on the falling edge of ``core_clk`` in each partition
     - 2.0 ns
     - Generated clock ``tx_clk`` at the partition pin and ``tx_clk<p>`` at the
       top, ``core_clk`` divided by 2 from its falling edges.
   * - ``hclk``
     - top west pin
     - 4.0 ns
     - AHB only, through ``u_hclk_mux``.
   * - ``scan_clk``
     - top east pin
     - 10 ns
     - Scan shift only.

Every clock root has a ``clock_mux`` that selects ``scan_clk`` under ``test_mode``:
``u_core_clk_mux`` and ``u_rx_clk_mux`` in the partition, ``u_core_clk_mux`` and
``u_hclk_mux`` at the top. The partitions take their ``core_clk`` from the output
of the top's mux. A ``clock_gate`` sits after each root mux of ``core_clk`` and
``rx_clk``, and its
enable logic sits beside it on the ungated branch. Every gate takes its test
enable from ``scan_en``, at both levels, so every gate passes the clock in the
shift mode.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Gate
     - Ungated branch
     - Enable terms
   * - partition ``u_core_gate``
     - TX launch registers, divider, gearbox half-select and link cycle count,
       enable logic, RX FIFO read-side synchronizers, status synchronizers, link
       restart hold,
       ``core_run``, ``cfg_rx_train`` and ``cfg_tx_train`` input registers
     - ``core_run``, core reset, RX reset, training active or within 64 core
       cycles after both training inputs fall, FIFO not empty, a flit in the
       output register, the TX input register, the TX queue or the gearbox, an
       owed credit, a status update pending
   * - partition ``u_rx_gate``
     - frame lane capture registers and their OR, training and reset
       synchronizers, enable logic
     - either raw frame capture bit, training, RX reset, the RX copy of the core
       link reset, a hold-off counter that keeps it open 8 link cycles after the
       last frame bit
   * - top ``u_core_gate``
     - ``run_tick`` and ``run_halt`` registers, ``up_ready`` and ``core_run``
       registers, the gate enable register, AHB request synchronizer
     - ``run_halt`` low, an applied tick, any ``up_valid``, any flit in the input
       queues, append register, write or pop stage or output register, any
       eligible head, any spent TX queue credit, a virtual edge in the last
       cycle, a pending register access

The partition gates take their enable straight from the OR of their terms,
which the gate's latch holds during the high phase. The top's enable is a
register, so the top gate opens for the second edge after a term appears, and
every event that can make work at the next edge (``run_halt`` falling, an
applied tick, an ``up_valid``) is a term of its own. The top's gate register
resets to open.

Each domain's synchronized reset is a term of every gate enable in that domain,
so synchronous resets reach gated registers. Every input that enters a gated
domain is first registered on the ungated branch. Across the partition boundary
a valid is held until taken, and a ready or credit is low while its receiver's
gate is shut. ``up_ready`` comes from the top's ungated enable logic and is 0
while the top's gate is shut. A ``dn_credit`` can only arrive while a credit is
spent, which holds the top's gate open.

The hold-off counter lets the RX gate close only after the frame lane has been
quiet for 8 link cycles, and link active, raised 4 link cycles ahead of the
first flit, opens it in time. The gated registers are clocked from the first
``rx_clk`` rising edge after a frame bit is captured. A frame lane offset of up to
2 UI delays that by one link cycle, which leaves 2 link cycles of margin before
the first capture edge of the flit.

Resets
------

A reset input may fall at any time. In every domain that it resets it clears
the first register of a ``reset_sync`` at once, and the second register takes
the assertion at the next edge of the domain's clock and the release two edges
after the input rises. The copy that the domain's registers and gate enables take
is that second register, so all of them take the assertion at one edge,
whatever the phase of the input. Only the first registers have an asynchronous
reset, so every other register can be a scan register.

One copy is taken at once. ``u_launch_reset_sync`` in each partition clears both
of its registers, because the TX launch registers, the half-select and
``u_tx_clk_out`` must hold back a ``tx_clk`` rising edge that is less than a core
cycle away (link restart hold). These registers may take that copy at different
edges, and each link cycle still reaches the pins whole or not at all.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset input
     - Synchronized copies
   * - ``core_rst_n``
     - top core domain (``u_core_reset_sync``), top ``hclk`` domain for the
       ERROR response (``u_ahb_core_reset_sync``), each partition's core domain
       (``u_core_reset_sync``), each partition's TX launch registers
       (``u_launch_reset_sync``) and, as the link reset from the restart hold
       through a two-flop synchronizer, each partition's RX FIFO write side
   * - ``rx_rst_n<p>``
     - partition ``p`` ``rx_clk`` domain (``u_rx_reset_sync``) and its core
       domain (``u_rx_reset_core_sync``) for the FIFO read side, the status
       registers and the owed credits
   * - ``hresetn``
     - top ``hclk`` domain (``u_ahb_reset_sync``)

A reset must stay asserted for at least 8 cycles of its domain's clock. The
copy falls one edge after the input and rises 2 edges after it, and the gate,
which has the copy as an enable term, passes the clock from the next edge (from
the edge after that at the top, whose gate enable is a register), so the gated
registers see at least 7 reset edges, of which each needs one.

A core reset is also a link reset, as the link restart hold describes. An RX
reset's copy in the core domain clears the owed credits, the FIFO read pointer
and the write pointer's synchronizer in the same cycle, so no credit for a
discarded flit is ever sent. The FIFO's read side takes the RX reset by the third
core edge after ``rx_rst_n`` falls. The write side takes it one ``rx_clk`` period
after its own copy falls, and its reset pointer then needs the two synchronizer
stages and a core edge to act on the empty test, so the read side never compares
a reset write pointer with an old read pointer. After a core reset the read side
stays in reset until the restart hold releases the write side
(``fifo_read_reset_n``), because the write side's reset reaches it only through
the hold's synchronizer into ``rx_clk`` and the pointer's synchronizer back, which
a reset of 8 cycles can outlast.

The AHB slave's own reset ends at the second rising edge of ``hclk`` after
``hresetn`` rises, when ``u_ahb_reset_sync`` releases it. The slave can't see
``hresetn`` before that edge without a path around the synchronizer, so in
reset it answers a transfer that starts with the two-cycle ERROR response
instead of taking it. The bench runs ``reset_traffic`` and ``reset_idle``
start a transfer in the first ``hclk`` cycle after ``hresetn`` rises and check
that it is either served or refused with ERROR, never completed without effect,
and that the next transfer is served.

Clock gating and the idle state
-------------------------------

The idle target is standard-cell power halted, with the forwarded clocks running,
of at most 15% of full load, because halted prototypes sit under debug for hours.
When the top is halted and its pipelines have drained, its gate shuts. Stored
flits that are not yet eligible need no clock while ``V`` is frozen, so the
release buffers, lists, free maps and phase counters stop. The SRAM clocks are
the gated clock. In each partition ``core_run`` falls, the TX queue drains and the
core gate shuts. The RX gate shuts 8 link cycles after the frame lane falls
quiet.

In this state only the clock roots and their muxes, the gate enable logic, the
TX launch branch with the divider and gearbox phase, the FIFO read-side
synchronizers and the AHB side toggle. The gates sit next to their roots so that
the gated trees, which carry almost all the clock load, stop. The idle ratio is
measured in this state with flits pending in the release buffers.

Word-level clock gates
~~~~~~~~~~~~~~~~~~~~~~

At full load the root gates are open, and in release 1.2 every register behind
them took a clock edge in every cycle, although most of the top's registers
load one word in many cycles. The clock network drew 14.9 mW and the
registers' own power 18.0 mW of the 42.3 mW of standard-cell power of both
levels, while the hold muxes that keep the idle words drew 0.1 mW (run
release-1.2c, ``runs/power_breakdown_release_1.2.txt``). From release 1.3 the
top's registers that load rarely sit behind word-level gates, each a
``clock_gate`` on the top's gated clock ``core_gated``. From release 1.4 the
partition's rarely loaded registers sit behind word gates as well (Word gates
in the partition, below).

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Registers
     - Gates
     - Registers gated
     - Enable, besides the core reset
   * - each release list: head, stamp, tail, occupied and single flags
     - 88
     - 2,376
     - an append or a pop of this list (``append_load``, ``append_link``,
       ``pop_load``, ``pop_clear``), from the write and pop stage registers
   * - free map, each group of 16 entries of each SRAM
     - 64
     - 1,024
     - an entry of the group is refilled from the map (slot and group
       registers) or freed by a pop (pop stage registers)
   * - input queue entry 1, each source
     - 4
     - 252
     - ``up_ready`` with a valid head
   * - release buffer append register
     - 4
     - 244
     - the crossbar offers a flit for this destination (a valid queue head
       addressed to it) and the append register is free or taken
   * - release buffer write register (link fields, SRAM write word)
     - 4
     - 352
     - an append taken into the write stage
   * - release buffer output flit
     - 4
     - 248
     - a pop completing (``pop_valid_q``)
   * - ratio registers ``N`` and ``M``, each domain
     - 11
     - 352
     - an AHB write of that domain's ratio
   * - phase counter ``A`` and ``V - 2``, each domain
     - 11
     - 286
     - a tick step or a ratio write

The valid bits, input queue entry 0 (which loads in most cycles at full
load), the eligible flags, the slot and group registers of the free pools and
the scheduler's registers stay on the root gate's tree. Every enable includes
the synchronized core reset, so the synchronous reset reaches the gated
registers. Each enable is formed from the top's own registers through a few
gates. None takes the scheduler's pick, the crossbar's grant or a partition's
``up_valid``, which arrive late in the cycle or spend most of the boundary
budget. Where the exact load condition would need one of them, the gate opens
on a wider condition from registers, and the register's own load condition
stays in its hold mux: the input queue's entry 1 is clocked on ``up_ready``
with a valid head, since a push behind a valid head needs both.

Each word gate adds one level to its registers' clock path: the gate's clock
pin is a sink of the root gate's tree, and the builder puts two levels of leaf
buffers below the gate for its 16 to 88 registers. The builder hangs the
gate's clock pin on the tree like a register, so the gate and its own tree
come on top. In the first trial build the registers behind word gates lay 16
ps after the tree's own registers on average at SS on placement parasitics,
the top's registers spread over 82 ps (49 ps in release 1.2), and the routed
skew across the hierarchy was 95.5 ps at SS. Tapping the late gates higher up
the tree made them later still, because each tap then drove a long wire to its
gate. The clock stage therefore delays the tree's own leaves and the early
gates instead, one buffer a round, to the mean of the registers behind the
word gates (``balance_word_gates`` in ``flow/link_bridge/clock.tcl``), and the
top's delay chain then aims the mean of all gated registers at the partitions'
registers. The SRAMs hang on clock buffers of their own above the leaves
(commit 63e8502); in run release-1.3 the leaves that drove an SRAM were left
as they were. The top's
registers had 498.6 ps of insertion from the top pin at SS in release 1.2,
against the 600 ps limit, and the trial build had 509.3 ps.

The SRAM clock pins hang on a buffer of their own fed from the root gate's
own tree, never behind a word gate, whose gate shuts in cycles in which the
SRAM must read or write. The registers that write and read an SRAM now sit behind word
gates, so the SRAM no longer shares their last buffer, and the 5% derate on
the clock path that they no longer share counts against the SRAM's setup and
hold. The timing at SS and FF on the SRAM pins is judged on the routed top.

A gate samples its enable while its clock is low, so the enable must settle
before the gate's clock pin rises, which comes earlier than the registers'
clock by the gate's delay and the leaf below it, and the ICGx2's enable setup
is 58 to 68 ps at SS. The enable paths therefore have about 850 ps at SS for a
few gates of logic. No word-gate enable comes from a half-cycle path: the top
has none, and in the partition every enable is formed on rising edges of the
gate's own clock.

In the shift mode ``scan_en`` is the test enable of every gate, word gates
included, so every gated register shifts on every ``scan_clk`` edge and the
chains are those of release 1.2. The word gates are sinks of the root gate's
tree, so when the root gate shuts in the idle state they see no clock edge,
and only their leakage adds to the idle power.

Word gates in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the four partitions drew 21.3 of the 34.7 mW at full load, and
their registers still took an edge in every cycle of their root gate's clock
(run release-1.3c, ``runs/power_breakdown_release_1.3c.txt``). The RX FIFO
entries, the TX queue entries, the training registers and the status offsets
load one word in many cycles, or only while training, so each group sits
behind word gates. Counts are for one partition.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 10 46

   * - Registers
     - Clock
     - Gates
     - Registers gated
     - Enable
   * - RX FIFO entries, one gate an entry
     - ``rx_clk``
     - 16
     - 1,024
     - a FIFO write to this entry (``write_enable`` and the write pointer)
   * - training search, snapshot, evaluation and lock registers and the lane
       offsets
     - ``rx_clk``
     - 1
     - 322
     - RX reset, the synchronized training request, or training
   * - TX queue entries, one gate an entry
     - ``core_clk``
     - 8
     - 512
     - core reset, or a push into this entry (``dn_valid_q``, the count and
       the write pointer)
   * - status lane offsets ``st_lane_offset``
     - ``core_clk``
     - 1
     - 66
     - core or RX reset, or a change of the synchronized locked flag

The FIFO entries have no reset, and their gates take no reset term: an RX
reset must not change an entry that the core side may be reading, since the
two sides leave that reset at different times. Every other enable includes
its domain's reset. Every enable is formed from the partition's own registers
through a few gates. None takes a boundary input, so ``dn_valid`` reaches the
TX queue through its input register, whose 64 bits stay on the core gate's
tree, because the top may send in any cycle in which it holds a credit. The
training gate opens at the edge that enters training, which also clears the
flags left from the last training, and stays open while training. Every
check and lock stage loads only while searching, which ends at the edge after
training does, so no stage is left half done when the gate shuts. The status
offsets follow the synchronized locked flag, and the RX side holds its
offsets while locked, so their gate opens only at the edge that changes that
flag. The flag's synchronizer and its registered copy take the same core reset
as the offsets, so after a core reset of a locked link the flag rises again
and its change opens the gate for the edge that reloads the offsets. The FIFO entries load from the assembly register and the TX queue
entries from its input register, so the hold muxes of both go.

The lane capture flops stay on the RX gate's own tree, and the TX launch
flops, the forwarded clock's register and the divider stay on the TX spine,
which hangs from the mux output of ``core_clk`` beside the free branch. No
gated register sits between a lane pin and its capture flops or between the
gearbox and the launch row, so the lane table and the TX window keep their
trees. Each word gate hangs on the net below the first buffer of its root
gate's tree and drives the leaf buffers of its own subtree directly
(``hang_word_gates`` in ``flow/link_port/clock.tcl``), so a gate takes the
place of one buffer level and adds one level, its own, to its registers'
path. The builder hangs a gate like a register instead, and so placed a gate
and its two-level subtree came 33 ps after the tree's own registers at SS on
placement parasitics. The TX spine and the free branch are aimed at the mean
of all gated registers, so they would have followed.

A gate passes the edge more slowly than the buffer level that it replaces,
about 70 ps for an ICGx5 at SS into its leaves against 30 ps. On ``core_clk``
the path that every gated register shares, the root mux, the root gate and
the builder's first buffer, is therefore SLVT, and so are the word gates
(ICGx8DC) and their leaf buffers. That puts the registers behind word gates
level with the tree's own registers, and both earlier than in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - ``core_clk``, SS, placement parasitics, after the clock stage
     - 1.3 (ps)
     - 1.4 (ps)
   * - gated tree's own registers, mean
     - 212.2
     - 175.3
   * - registers behind word gates, mean
     -
     - 172.5
   * - TX spine
     - 172.9
     - 129.6
   * - free branch
     - 187.2
     - 139.9

The spine keeps its LVT delay chain and is aimed 35 ps ahead of the gated
registers' mean, within 4 ps, in place of 45 ps within 8 ps, because the spine
is the earliest pin within the partition and across the hierarchy. At 45 ps it
landed 52 ps ahead, and the partition's routed ``core_clk`` skew was 79.6 ps at
SS. In the routed partition of release 1.4 the latest register clock pin lies
192.4 ps after the pin at SS, and the skew is 61.8 ps at SS and 40.5 ps at FF. The TX launch flops' insertion from the pin is 135.7 ps at SS,
against 178.4 ps in release 1.2, which widens the TX window through the views
by about 8 ps at SS (TX window at the top, below). The ``rx_clk`` gates are
ICGx5 with LVT leaves behind an SLVT first buffer. The free branch of
``rx_clk``, which holds the frame lane's capture flops, is aimed at the RX
gate's own registers, the capture rows, and not at the registers behind word
gates, so the lane capture flops keep their tree. On ``rx_clk`` the registers behind word gates
meet only each other and the deskew stage, in a 2 ns cycle, and hold repair
covers the deskew stage's paths into them at FF.

A word gate's clock pin rises about 100 ps before its registers' clock at SS.
Less the launching register's clock-to-output, the gate's enable setup and
the setup uncertainty, each enable has about 740 ps on ``core_clk`` and 1,730
ps on ``rx_clk`` for a compare of a pointer and a few gates.

Halted, the registers behind word gates take no edge, as before, so the idle
power is about that of release 1.3 (2.2 mW) while full load falls. At an
expected 26 mW of full load the idle ratio rises from 6.4% to about 8.5%,
within the 15%. In the shift mode ``scan_en`` is
the test enable of every word gate, so every gated register shifts, and the
flops of one gate follow each other on their chain, as at the top.

Clock trees
-----------

The trees are built by ``flow/stages/cts.tcl`` from the structure that each
level's ``flow/<level>/clock.tcl`` sets up, and timed one corner per session
afterwards. The root muxes and clock gates are fixed beside their clock pins by
the floorplan, so the gated trees, which carry nearly all of the clock load,
start at the root.

In the partition, ``u_core_clk_mux`` and ``u_core_gate`` sit at the
``core_clk`` pin in the middle of the south edge, and ``u_rx_clk_mux`` and
``u_rx_gate`` sit under the capture rows at the ``rx_clk`` pin. Each mux drives
only cells beside it: its clock gate, a BUFx16f that heads the free branch (the
registers outside the gate, nets ``core_free`` and ``rx_free``) and, on
``core_clk``, a BUFx12f that feeds the TX spine at the north edge (net
``tx_feed``). The tree builder is given the gated nets and the free branches
(``-clk_nets``), so no buffer stands between a mux and its gate. Delay buffers
ahead of each free-branch buffer aim the free registers 25 ps ahead of the
gated registers' mean, because their few sinks lie far apart and their routed
wires come out 15 to 21 ps later than the placement estimate. The TX launch registers of
the 33 lanes, the forwarded clock's launch register ``u_tx_clk_out`` and the
divider register hang from one BUFx16f in the middle of the TX launch row (net
``tx_spine``), so the forwarded clock and the lanes leave from the same last
buffer and their skew is that of one net. Delay buffers ahead of that buffer
place the spine 45 ps ahead of the gated registers' mean. How these figures
are chosen is derived in the clock budget below.

Each RX lane's data path is matched to its capture clock. The capture registers
sit in the rows against the link edge under their pins, on the gated ``rx_clk``
tree, whose insertion is about 225 ps at SS (250 ps in release 1.1). After the
tree is built, BUFx2
cells are added after each lane's input buffer, one per lane per round, until
the data reach the capture registers no more than 10 ps ahead of their clock.
Because both paths are made of cells of the same library, the match holds at FF
as well. Every lane gets the same number of delay cells within one, so the
lanes also stay matched to each other.

At the top, ``u_core_clk_mux``, ``u_core_gate`` (an ICGx5, since it drives the
gated trunk to the middle of the band) and ``u_hclk_mux`` sit at their pins on
the west edge. The SRAM clock pins are taken off the tree before it is built
and joined afterwards to a BUFx16f of their own beside them, fed from the
net above the nearest leaf of the root gate's own tree, never from behind a
word gate, so the SRAMs are clocked at about the leaves' arrival (commit
63e8502; before it they joined that leaf itself). A BUFx16f beside the
root mux drives a trunk to one BUFx16f in the band under each partition's
``core_clk`` pin. The farthest partition sets the pace: the nearer branches
are delayed to it, and the top's own tree to the partitions' registers behind
their pins, whose latency inside the partition is read from the routed
partition (``build/link_port/clock_latency.txt``). The SRAM-bearing leaves are
driven by BUFx16f, since the SRAM clock pins sit across the pin-edge keep-out.

The partitions' registers lay 250 to 300 ps behind their ``core_clk`` pins at
SS in release 1.1, so the partition branches had to reach the pins within about
290 ps for the 600 ps insertion limit from the top root, and their root, trunk
and branch buffers and the trunk's repeaters are SLVT for that reason. In
release 1.2 the registers lie 175 to 235 ps behind the pins, and the branches'
delay buffers take up the difference. The top's own
registers are balanced 30 ps ahead of the partition registers' estimate,
because the routed top tree comes out that much later against the partition
branches than placement parasitics put it.

The scan lockup latches open on the falling edge, which the buffers pass 2 to 3
ps later than the rising edge. At the end of the top's delay chain and tree,
some 25 buffers deep, that put the latches 40 to 90 ps after the top's
registers. Each group of latches that shares a clock net therefore gets a
buffer of its own, tapped from the buffer chain above that net where its
falling edge comes to the top registers' mean. A tap never crosses a clock
gate.

The partition launches its TX lanes on the rising edge of ``core_clk`` and
toggles ``tx_clk`` on the falling edge, so the duty cycle of ``core_clk`` at the
partition pin moves every lane against the midpoint of the ``tx_clk`` window.
ASAP7's buffers pass a falling edge 2 to 3 ps later than a rising one
(BUFx4f 18.2 and 20.3 ps, BUFx16f 19.0 and 21.7 ps at SS), which left the falling
edge 3 to 5 ps late at the partition pins of release 1.1 before the trims, on
placement parasitics. An AND gate
with its other inputs tied high passes a rising edge later than a falling one
(its NAND stage pulls down through stacked devices), and an AND4x2 with three
inputs tied high ahead of each partition's branch buffer trims the difference.
Sign-off times the top through the partitions' timing views, where the arcs
from ``core_clk`` to ``tx_data`` and to ``tx_clk`` each take the 5% derate with
no credit for the spine that they share, so its TX window is only about 5 ps
wide at SS. The routed layout moves that window by up to 12 ps from the
placement estimate, so the trims go in as the L flavour and the ECO stage
chooses each trim's flavour on the extracted layout (R for 6.6 ps more
trim, SL for 2.4 ps less), then steps the branch's own buffers one flavour at a
time, about 1 ps each, for the widest margin in the views' timing. The ECO's
extraction sets the platform's via resistances, as sign-off's does, since the
window is narrower than the difference they make. Flat, the lanes sit within
about 20 ps of the midpoint.

The shift mode needs two more balances at the top. The partitions' ``scan_clk``
pins are driven from the port, while the top's registers take scan_clk through
the root mux and the whole tree, so each partition's ``scan_clk`` pin gets a
chain of delay buffers that aims its registers a lead ahead of the top's
registers' mean, measured at SS in a session with the shift SDC. Placement
parasitics put the top's tree 24 ps (SS) to 30 ps (FF) later than extraction
does and the chains up to 12 ps earlier; balanced on the mean itself, the
routed partitions' registers lay 44 ps after the top's at SS, and flat timing
missed hold into them by 7.8 ps (run release-1.2b).

The chain's cell decides how the corners split the window between the levels.
Up to run release-1.3 the chains were 15 to 21 BUFx4f in LVT with a lead of 20
ps. Such a stage takes about 1.8 times as long at SS as at FF, the top's tree,
whose trunk is SLVT, about 1.6 times and the partition's own tree about 2.1
times, so the partitions' registers came late at SS and early at FF: the paths
into the partitions had least hold at SS (-3.6 ps flat in run release-1.3) and
the TX outputs and the paths out of the partitions least at FF. The chains are
now BUFx12f in SLVT (1.68 times as long at SS as at FF, against 1.96 for BUFx4f
in LVT), with a lead of 60 ps at SS, which keeps about the old position at FF
and brings the partitions about 45 ps earlier at SS than the LVT chains did.

The routed lead still moves by more than 10 ps from one tree to the next, so
the ECO stage corrects each chain on the extracted layout, in its shift-mode
session at FF: while the worse of the partition's TX outputs and the paths out
of it keeps less than 8 ps of hold and less than the paths into it, one chain
buffer after another steps one flavour slower, and the other way round one
flavour faster (an SLVT chain can only step slower). A flavour swap changes no
placement or wire, and a step that only moves the shortfall to the other side
goes back. Flat timing reads the paths into a partition lower than its view
does, about 10 ps at FF and 20 ps at SS, mostly the derate that flat timing puts
on the partition's own tree and input paths and that the views' hold arcs do
not carry; the balance does not yet allow for it.

The hclk tree is delayed to the core tree's mean: the two are asynchronous in
the functional mode, but both carry scan_clk in the shift mode, and the
difference would otherwise be repaired as hold on the register handshake's
crossing paths.

Trunk nets (the roots, the gated roots, ``tx_spine`` and the partition branches)
are routed with a non-default rule of double spacing (a doubled width breaks the
kit's rule M4.W.3 against even multiples of the M4 width). Trees are
built on M4 and M5 in the partition and M4 to M7 at the top.

Clock budget
------------

The insertion of ``core_clk`` inside the partition decides three figures: the
skew within the partition, the skew across the hierarchy, and the TX window that
the top sees through the partition's timing views. Release 1.2 rebuilt the
partition's clock roots for it. The figures below are late arrivals at SS with
the 5% derate, from the routed partition of each release (release 1.1: run
release-1.1; release 1.2: the routed partition trials of
``runs/release-1.2.rst``, whose last trial the release build repeats).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Stage, ``core_clk`` pin to register
     - 1.1 (ps)
     - 1.2 (ps)
   * - pin and root mux ``u_core_clk_mux``
     - 71.2
     - 54.6
   * - builder's buffers between the mux and the gate
     - 57.4
     - 0
   * - clock gate ``u_core_gate`` (ICGx2)
     - 32.3
     - 44.4
   * - gated trunk, branch and leaf buffers, wire to the pin
     - 111.2
     - 113.4
   * - gated register, sum
     - 272.1
     - 212.4
   * - free register (``u_core_control``)
     - 287.6
     - 200.9
   * - TX launch register (``tx_spine``)
     - 234.7
     - 178.4

In release 1.1 the mux drove a 60 um wire to the TX spine's delay buffers at
the north edge (11.2 fF, 93 ps slew), the builder's own tree on the mux output
put two buffers ahead of the gate, and the free registers were padded to the
gated ones with six BUFx16f. In release 1.2 the mux drives only its gate, the
free-branch buffer and the spine feed, all beside it, and the builder is
given the gated nets and the free branches alone. The gated path is 60 ps
shorter, and the free branch and the spine follow it through their own delay
buffers.

TX window at the top
~~~~~~~~~~~~~~~~~~~~

Sign-off times the top through the partition's timing views. The view's arc
from ``core_clk`` to a TX lane pin holds the whole clock path to the spine and
the launch path after it, about 320 ps at SS in release 1.1, and so does the
arc to ``tx_clk``, about 340 ps. Each arc takes the 5% derate on its own,
setup with the data arc late and the clock arc early and hold the other way
round, with no credit for the spine that the two share inside the partition.
The window at the top's pins therefore loses 0.1 times the sum of the two
arcs, about 66 ps at SS, out of the 140 ps that the specification allows less
the 48 ps of setup and hold uncertainty. The lanes' spread and the difference
between the rising and falling ``tx_clk`` arcs take most of what is left:
release 1.1 had 7.2 to 7.9 ps a port, with hold at least +1.35 ps and setup at
least +3.3 ps at SS. Every picosecond
taken off the spine's insertion gives 0.2 ps of window at SS, 0.1 ps on each
side. Release 1.2 takes 56 ps off it, so about 11 ps.

Release 1.1's routed top, timed with the partition views of release 1.2, reads
a window of 17.9 to 18.6 ps at SS across the four ports (hold +7.0 to +10.0 ps,
setup +8.4 to +11.6 ps), against 7.2 to 7.9 ps with its own views. At TT and
FF the window is 35 ps and more wide, but its setup side lies 0.4 to 3.1 ps
below that at SS, because the clock arc's derated share shrinks faster than the
data arc's. The top's ECO stage, which chooses the duty trims' flavours at SS,
therefore counts setup 3 ps short, so that the window it picks holds at every
corner. The target is 5 ps of setup and hold at every corner.

In the partition's own timing the common spine is credited, and the TX window is
set by the lanes' spread and the launch paths after the spine. The
forwarded clock's inverter and output buffer take the flavours that centre it
across the corners. Hold binds at SS and setup at FF, whose setup slack lies
5 ps below SS's.

Balance between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads the routed partition's mean ``core_clk`` latency
(``build/link_port/clock_latency.txt``, 192.4 ps at SS in release 1.2 against
250.5 ps in 1.1). That mean comes from the SDC's clock helper, from which
sign-off's port budgets also count, and reads about 19 ps below the derated
late arrivals of the table above. The farthest partition branch sets the
pace: the nearer branches are delayed to it, and the top's own registers to
the partitions' registers behind the pins. The pins therefore stay where they
were (262.8 ps at SS on placement parasitics in both releases), and the top's
registers, which follow the partitions' registers, take 6 delay buffers ahead
of their tree in place of 9 (426.9 ps against 475.4 ps on placement
parasitics). The insertion from the top root falls by the same 48 ps.

Skew left at each level
~~~~~~~~~~~~~~~~~~~~~~~

Inside the partition the TX spine is the earliest branch and the free branch,
with its scan lockup latch that opens on the falling edge, the latest. The
spine is aimed 45 ps ahead of the gated mean and lands about 35 ps ahead
routed. The free branch is aimed 25 ps ahead and lands about 5 ps ahead, its
latch 12 ps later. That leaves about 47 ps of skew at SS and 27 ps at FF,
against the 70 ps target and the 80 ps limit.

Across the hierarchy the skew adds the partition's spread (from 38 ps before to
9 ps after its mean), the spread of the four partition pins, and the top's own
registers beyond that. In release 1.1 the pins spread by 30 ps at SS: the
routed trunks to the east partitions came out about 15 ps earlier, and the
delay-buffered branches of the west partitions about 15 ps later, than
placement parasitics put them. The top's run-control registers reach 27 ps
past the top registers' mean. With the partition of release 1.2 that gives
about 78 ps at SS against the 85 ps target and the 100 ps limit. The release
build measured 79.8 ps at SS and 68.1 ps at FF (run release-1.2c), once the
top's free flops were balanced leaf by leaf to their latest one.

Latency budget
--------------

The tick period of the run controller assumes that a flit takes at most 18
core cycles from the RX pins to its release-buffer write when sources don't
contend. The count starts at the ``rx_clk`` edge that samples the last UI of the
flit on its latest lane, a lane with an offset of 2 UI.

.. list-table::
   :header-rows: 1
   :widths: 60 12 14

   * - Step
     - Clock
     - ns
   * - last UI paired with its rising-edge UI
     - rx
     - 1
   * - deskew select into the assembly register
     - rx
     - 2
   * - FIFO entry and Gray write pointer
     - rx
     - 2
   * - two-flop pointer synchronizer, with up to one core cycle of phase
     - core
     - 3
   * - empty test and read into the partition output register
     - core
     - 1
   * - top input queue
     - core
     - 1
   * - crossbar into the append register
     - core
     - 1
   * - allocation into the SRAM write registers
     - core
     - 1
   * - SRAM write edge
     - core
     - 1
   * - total
     -
     - 13

The total is 13 core cycles, 5 below the budget, and the bench run
``stream_one_domain`` measures no more on any port. When the top's gate is shut,
``up_ready`` rises one cycle later and the total is 14. The synchronizer step is
the only variable one. A two-flop synchronizer adds one to two receiver cycles,
as the latency analysis of synchronizer-based FIFOs in Talpes and Marculescu,
"Toward a Multiple Clock/Voltage Island Design Style for Power-Aware
Processors" (section V, Choice of interdomain communication scheme) describes,
and the table takes the longer case. Contention adds the wait for the crossbar
and for two-cycle appends, which the run controller's tick period must cover.

On the release side, ``V[x]`` changes at the first edge after the edge that
samples a tick, the head's eligible flag one edge later, and the pick follows
in the next cycle. The flit is in the output register two edges after the pick,
in the partition's TX queue two edges later, and its upper half is at the TX
pins 2 to 3 edges after that, so the first flit that a tick releases leaves 8
to 9 core cycles after the edge that sampled the tick when its destination holds
a credit.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Derivation
   * - link rate
     - 32 lanes x 2 UI per 2 ns link cycle = 64 bits per 2 ns = 32 Gb/s per
       direction, one flit every 2 core cycles
   * - SRAM word
     - payload 47 + next index 8 + next stamp 9 = 64 bits
   * - entry index
     - 256 entries = 2 SRAMs x 128 words, so 1 + 7 = 8 bits
   * - lists per destination
     - 2 parities x 11 domains = 22
   * - list registers per destination
     - 22 x (head 8 + stamp 9 + tail 8 + 3 flags) + 11 x (older-head flag +
       2 scheduler flags) = 649
   * - free pool registers per SRAM
     - map 128 + 8 groups x 5 + 2 slots x 8 = 184
   * - phase counter registers per domain
     - ``V - 2`` 10 + ``A`` 16 + edge flag 1, and ``N`` 16 + ``M`` 16 in the
       register block, 59
   * - eligibility window
     - 512 stamps in ``[2, 513]``, half the 1024-stamp space, leaving 510 future
       stamps and 2 waiting ones
   * - RX FIFO pointers
     - 16 entries need 4 address bits and one wrap bit, 5 bits
   * - owed credits
     - at most the FIFO depth, 5-bit counter

Each domain adds 4 x (2 x 28 + 3) = 236 list and scheduler registers and 59
phase counter and ratio registers, 295 in all. ``NUM_DOMAINS`` in
``rtl/top/link_bridge.sv`` may lie between 8 and 24 without a change in
throughput, and is set from the synthesis and placement results below to bring
the total nearest 96,000 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Level
     - Domains
     - Synthesized cells
     - Placed cells
   * - ``link_port``
     -
     - about 12,500
     - 11,229 (507 taps)
   * - ``link_bridge``
     - 16
     - 71,492 (7,991 flops)
     -
   * - ``link_bridge``
     - 12
     - 57,775
     - 53,465
   * - ``link_bridge``
     - 8
     - 45,757
     - 42,205

The top places about (53,465 - 42,205) / 4 = 2,815 cells a domain. With four
partitions (44,900 cells) the total is about 98,400 at 12 domains and about
95,500 at 11, so ``NUM_DOMAINS`` is 11. The sizes of the design are therefore
about 11,200 placed cells for each partition and about 50,600 for the top, in
place of the 20,000 and 16,000 first estimated. The partition's function
(33 lane cells, the deskew and training logic, a 16-entry FIFO and an 8-entry
TX queue) is smaller than that estimate assumed. The top is dominated by
flops that the function needs: the head, tail and stamp registers of every
list, the free maps and candidate slots of the eight SRAMs, and the phase
counter and ratio registers of every domain. Neither level is padded or cut to
reach a size.

Floorplan
---------

``link_port`` faces north in its own frame. The link pins lie on the north long
edge, the core-side pins centred on the south long edge. RX lanes fill the west
half of the link edge with ``rx_clk`` and ``rx_frame`` at its centre and
``rx_rst_n`` at its west end. TX lanes fill the east half with ``tx_clk`` and
``tx_frame`` at its centre. The capture and launch registers of each lane are
fixed in the four rows against the link edge, in line with their pins, the
falling-edge capture registers in the inner two rows.

``u_port0`` (north-west) and ``u_port1`` (north-east) are placed R0 along the north
edge of the die, and ``u_port2`` (south-west) and ``u_port3`` (south-east) MX along
the south edge, so every link edge faces the die edge. The die-edge link pins of
each port lie directly over its partition's link pins. The core clock, reset,
AHB and run control pins lie on the west edge of the band, and the scan pins on
the east edge.

The center band between the partitions holds the SRAMs and the top logic. Each
destination's SRAM pair stands upright with the macros' pin edges facing each
other across an 11.5 um channel for the write and read logic of that pair, with
a 1.08 um strip along each pin edge kept free of cells for the router's pin
access. The pairs
of destinations 0 and 2 sit in the west half, those of 1 and 3 in the east half.
The placer puts the rest of the top logic between the SRAM pairs, the
partitions' core-side pins and the west edge pins that it connects.

The channels are the gaps between the facing edges of the west and east
partitions (6.05 um) and between the pin edges of each SRAM pair (11.5 um), both
under the 12 um limit. The band between the SRAMs and the partitions, and
between SRAM pairs, is the top's own placement region and not a channel.

Utilization in the targets is the density that each outline is sized for, not
a ceiling: a level's routed cells, taps and macros over its core less the
partition footprints should come to 60% in the partition and 54% at the top.
The outline grows in whole steps, two rows of the partition die and two rows of
the top's band, so the measured figure may lie off the target by at most what
one step moves it (about 1.6 points in the partition and 0.3 points at the
top). The layout check (``make layout-figures``) fails a figure outside that,
a loose outline as well as a tight one.

The flow sizes each die from the synthesized cell area
(``flow/link_port/floorplan.tcl`` and ``flow/link_bridge/floorplan.tcl``). The
setting that it divides by is the target scaled by the routed-to-synthesized
area ratio of the last full build, since taps, the clock tree, the RX lane
delays and the hold buffers are added after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - partition die
     - 2:1, grown in steps of two rows until the core (die less a 1.08 um
       margin) holds the synthesized cells at 57%, which is 60% scaled by
       the ratio 1.053 of routed cells and taps (1,963 um2) to synthesized
       cells (1,864 um2) at commit 525486d. That gives 84.24 x 42.12 um.
   * - top die width
     - two partitions and a 6 um gap, with margins, on the 0.432 um grid,
       177.12 um
   * - band height
     - the top's cells and SRAMs over 0.52, which is 54% scaled by the ratio
       1.039 of routed cells, taps and SRAMs (9,524 um2) to synthesized cells
       and SRAMs (9,166 um2) at commit 525486d, plus the partition footprints,
       over the core width, less the two partition rows, rounded up to two
       rows. That gives 97.74 um and a die of 177.12 x 184.14 um.
   * - SRAM pairs
     - 2 x 8.36 + 11.5 = 28.22 um wide and 33.6 um high, centred in the band
       under the quarter points of the partitions above

Each domain adds top cells, so the band and the die height grow with
``NUM_DOMAINS``. The measured utilization of each routed level is given in the
README with the run that measured it.

Timing budgets
--------------

The budgets below are met by design. Trial placement at the SS corner, with
ideal clocks and placement parasitics, gave these worst setup slacks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Clock
     - Worst slack (ps)
   * - ``link_port``
     - ``core_clk``
     - +242
   * - ``link_port``
     - ``rx_clk``
     - +231
   * - ``link_port``
     - ``tx_clk``
     - -65
   * - ``link_bridge`` at 8 domains
     - ``core_clk``
     - -0.5

With ideal clocks the forwarded ``tx_clk`` has no latency before its tree, so
the TX lane paths are judged against an early clock. With the launch cells'
clock paths propagated they read -8 ps. On the routed partition, with its tree
and extracted parasitics, the TX lanes meet setup by +27.6 ps at SS and every
path of the partition meets setup and hold at SS, TT and FF in both modes
(run partition-route).

DDR capture
~~~~~~~~~~~

RX data are valid from 350 ps before to 350 ps after each ``rx_clk`` edge. The
``rx_clk`` path and a lane's data path to its capture registers may differ by at
most 60 ps, and the capture clock may spread by at most 80 ps across a port's
lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Setup (ps)
     - Hold (ps)
   * - window at the pin
     - 350
     - 350
   * - clock and data path mismatch
     - 60
     - 60
   * - uncertainty
     - 40
     - 8
   * - left for the register's setup or hold
     - 250
     - 282

The retiming of ``fall_q`` to the rising edge and the forwarding of ``rx_clk`` to
the falling-edge registers are half-cycle paths of 1 ns, budgeted as 1,000 ps
less 40 ps uncertainty. The capture cells sit at the pins, so these paths are
short, and they are kept in the same row as the capture registers.

TX launch
~~~~~~~~~

Each TX lane's transitions must fall within 70 ps of the midpoint between
``tx_clk`` edges. Data launch on the rising edge of ``core_clk`` and ``tx_clk``
toggles on the falling edge, so the data transition and the midpoint are both
nominally on the rising edge. The constraint is an output delay of
500 - 70 = 430 ps before and after each ``tx_clk`` edge at the pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - window either side of the midpoint
     - 70
   * - setup uncertainty on ``tx_clk``
     - 40
   * - left for launch skew, clock-to-output, output path mismatch and
       ``core_clk`` duty-cycle error
     - 30

The 30 ps are met by hanging the divider, ``u_tx_clk_out`` and the 33 lane
launch cells from the same last clock buffers and by matching the output
paths, so that the non-common clock path, and with it the OCV, stays short.
The ``tx_clk`` insertion delay is at most 420 ps, counted from the partition's
``core_clk`` pin, where the divider's clock enters.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every core-side path through the partition boundary runs from a register on
one side to a register on the other. The budgets use the SS figures of a
register (clock-to-output 65 ps, setup 28 ps), a ``BUFx4`` (46 ps) and the
100 ps of ``core_clk`` skew across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Direction
     - Outside the partition
     - External delay
   * - partition outputs
     - buffer 46 + wire 10 + setup 28 + skew 100 = 184 ps, because the top's
       input registers sit under the pins
     - 200 ps
   * - partition inputs
     - clock-to-output 65 + wire and two buffers 100 + skew 100 = 265 ps, from
       the top's output registers in the band
     - 300 ps

Inside the partition an output thus has 1,000 - 200 - 30 = 770 ps and an input
700 - 30 = 670 ps. The minimum delays are 0 ps for outputs and 25 ps for inputs
(clock-to-output at FF), and the top repairs hold on its own side of every
boundary net. The ``core_clk`` insertion delay is at most 350 ps inside a
partition and 600 ps from the top root, and the skew at most 80 ps within a
partition.

SRAM hold
~~~~~~~~~

The macro's typical-only view asks for 50 ps of hold on every input, more than
a register's clock-to-output at the fast corner. Each of the 8 x (7 + 1 + 64 +
64 + 7 + 1) = 1,152 SRAM inputs therefore needs one or two hold buffers, about
1,200 to 2,300 cells, which are part of the top's cell budget. Hold figures on
these inputs rest on a typical-only model and are estimates.

AHB and run control
~~~~~~~~~~~~~~~~~~~

The AHB inputs arrive 1.8 ns after ``hclk`` and the outputs must leave 1.6 ns
before it, leaving 2.2 ns and 2.4 ns inside the 4 ns cycle. ``run_tick`` and
``run_halt`` arrive 450 ps after ``core_clk`` and go straight into registers on the
ungated branch at the west end of the band.

Power
-----

The SRAMs are counted at 2.5 mW each. The IR drop limit of 3% per rail is shared
between the levels, because their drops add. The partition gets 1.0% on its
own grid (M1 to M5, supply pins on M5) and the top 2.0% from its M7 straps
through M6 to the partitions' M5 straps.

Scan
----

In the shift mode every register runs on ``scan_clk`` through the root muxes,
and every clock gate passes the clock under ``scan_en``. The flow replaces each
flop by its scan twin and stitches the chains after global placement
(``flow/lib/scan.tcl``). The reset synchronizers have an asynchronous reset,
have no scan twin and are not in the chains.

The flops of a level are grouped by clock root and edge. Every chain starts
and ends on rising-edge flops of ``core_clk``, the largest group, so the scan
ports meet ``core_clk`` registers only and no scan port is timed against a
falling edge or another clock. The other groups (``rx_clk`` rising, and the
falling-edge flops of ``rx_clk`` and ``core_clk``) are shared among the chains
between those ends. Where the clock root changes along a chain, a lockup latch
follows the launching flop, a ``DLLx1`` behind a rising-edge flop and a
``DHLx1`` behind a falling-edge flop, clocked like that flop. The second stage
of a synchronizer follows its first stage, so no chain ends on a first stage.
At the top the flops behind one word-level gate follow each other in the chain,
placed in the location order by their mean location, because their clock
arrives apart from that of the tree around them: stitched by location alone,
each hop between two gates' flops took hold buffers on the scan input at FF,
2,400 more than release 1.2 in the first trial build of the word gates.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Chains
     - Contents
   * - ``link_port``
     - 0 to 3
     - 636 to 638 flops each, ``scan_in[k]`` to ``scan_out[k]``
   * - ``link_bridge``
     - 0 to 7
     - from ``scan_in[k]`` through one chain of an east partition and the
       same chain of the west partition beside it, then through an eighth of
       the top's own flops to ``scan_out[k]``. Chains 0 to 3 take chain ``k``
       of ``u_port3`` and ``u_port2``, chains 4 to 7 chain ``k - 4`` of
       ``u_port1`` and ``u_port0``. A ``DLLx1`` lockup latch on the top's
       ``core_clk`` root (after ``u_core_clk_mux``) follows each partition,
       placed next to the scan input that it drives.

The longest chain sets the shift time, so every chain of the top holds about
2 x 637 + 816 = 2,090 flops, within 10% of the mean. The RTL chains the
partitions' scan ports in series and leaves the top's other scan outputs at 0.
The flow disconnects those nets and stitches the chains above.
``make check-scan-plan`` (in CI) holds the plan to the 10% bound from the top's
synthesized netlist and the partition's chains, and the scan shift simulation
holds it on the routed netlists.

``scan_en`` reaches the top's 6,500 scan flops through a buffer tree that the
placement stage builds by location (``scan_enable_tree`` in
``flow/lib/scan.tcl``): groups of about 12 enables under a BUFx4f, and groups
of 8 of those under a BUFx12f. The partitions' ``scan_en`` pins and the root
clock gate's test enable hang from the root of that tree, since each
partition's own enable tree takes about 1 ns at SS. The word gates' test
enables join the tree like the flops' enables. Left on the root, they put
``scan_en`` on logic without a port buffer (sign-off's port buffer check, in
the first trial build of the word gates). In the shift mode the hold requirement
at a partition's ``scan_en`` pin follows its ``scan_clk`` pin at the end of the
delay chain, so the clock stage puts delay buffers ahead of each ``scan_en``
pin until its hold slack at SS reaches 100 ps on placement parasitics. The
routed slack came 51 to 60 ps below that estimate in run release-1.2b (u_port1
and u_port3) and 40 to 48 ps below it in run release-1.2c (the lowest and
highest pins), so the 100 ps target keeps at least 40 ps routed.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests
collide. ``make model`` runs them, and runs a set of variants in which one
constant is changed and the model must report the counterexample named in
``model/Makefile``, so each rule below is shown to be needed.

``model/link_protocol.m`` holds the link messages of one port: the FPGA sender,
the RX lanes, the FIFO, the credit return, training after an RX reset, and the
core reset as a link reset with the restart hold. A message that a state does
not expect is an error. It uses the design's 16 credits and 16-entry FIFO, and
lets time pass only while ``tx_clk`` is stopped, in units of 8 link cycles. It
leaves out lane deskew and the lock count (one marker stands for the pattern),
link active and the RX gate, TX training, training without an RX reset before
it, the Gray-pointer delay of writes seen at the read side, and the few core
cycles between an RX reset and its copy in the core domain. It checks that the
FPGA never holds more credits than the limit, that credits are conserved while
the link is up, and that the sender can always send again. It settles these
rules of this specification.

* A core reset during RX training ends training without enabling the port.
  If it enabled a locked port, the pattern that the FPGA still sends after the
  restart would be taken as flits.
* Once RX training has locked, the lock holds until training is entered again.
  If idle lanes after the pattern cleared it, software could never end training
  with the port enabled, and the sender would wait for ever.
* Software ends RX training only after the lanes have gone idle, or a late
  marker is taken as a flit.
* The restart hold must outlast the FPGA's detection and flush, or a flit sent
  before the reset is taken after it.

``model/release_pipeline.m`` runs the append and pop pipeline of one
destination cycle by cycle, one rule per core cycle, with the list table, the
SRAM words, the free entries and interlocks A to D. It uses 2 domains, 2
sources, 2 entries per SRAM and stamps modulo 8 (eligible when ``(V - s) mod 8``
is in ``[2, 5]``), and takes TX queue credits as an input that may be absent in
any cycle. It leaves out the crossbar and input queues (any source may fill the
append register whenever it is free), the phase counters (``V`` of a domain may
advance between any two edges), the registers and the round robin across
domains (the pick is any domain with an eligible list). It assumes what the
tick period guarantees: a flit arrives with a stamp within one of ``V``, each
source stamps a domain in order, every flit stamped ``s`` arrives before any
stamped ``s+2``, and no stored flit leaves the window. It checks ownership of
every entry, the data and stamp order of the lists, per-source order at the
output, interlock D and that the buffer can always drain. Its variants show that
rule B needs both of its parts. A pop that takes its link from the read word
reads a link that was never written, and a pop that empties its list leaks the
appended entry.
