..
   ===========================================================================
   specification.rst
   Design specification of the IMARX receive engine
   ===========================================================================

=====================
IMARX specification
=====================

1. Design
=========

IMARX is the receive engine for 32 T1 or E1 links. It finds the ATM cells in each link's byte
stream, follows the IMA frames of each link and delivers the user cells of up to 16 IMA groups
on one 64-bit cell bus, in the order in which the far end distributed them over the links. It
is built in IHP SG13G2. Cell delineation follows ITU-T I.432 (B-ISDN user-network interface,
Physical layer specification), and IMA framing follows ATM Forum IMA 1.1 (Inverse Multiplexing
for ATM Specification, Version 1.1). The ports, registers and formats are given in the
interface datasheet, and this document gives the design behind them.

The design has two levels. Four identical hardened partitions (``imarx_partition``, instances
``u_partition0`` to ``u_partition3``) each receive eight links and keep a ring of cells for
every link in four SRAM banks. The top (``imarx``) reads the rings group by group, drops ICP and
filler cells, and holds the link context table, the group state machine, the output buffer and
the AHB-Lite register bank.

The main figures are listed below.

================================  ==============================================================
Item                              Value
================================  ==============================================================
links, groups                     32, up to 16
core clock                        86.016 MHz (11.625 ns), 1,344 x 64 kHz
fabric clock                      50 MHz (20 ns), asynchronous to the core clock
scan shift                        25 MHz (40 ns) on both clocks
modes                             ``func``, ``shift``
corners                           slow_1p08V_125C (setup, hold), fast_1p32V_m40C (hold),
                                  typ_1p20V_25C (power, IR drop)
on-chip variation                 5% early and 5% late
clock uncertainty                 setup 0.35 ns, hold 0.05 ns
engines per partition             8 (parameter ``ENGINES``, legal 4 to 8)
SRAM macros                       16 x 2048x64 in the partitions, 1 x 512x64 and 1 x 64x64 in
                                  the top
ring per link                     146 cells of 7 words
planned cells                     16,000 per partition, 12,000 in the top's own logic, about
                                  76,000 placed
partition                         1.71 x 1.66 mm at the planned cell area
top outline                       L of about 5.47 x 3.41 mm, northeast 2.85 x 1.64 mm notched
reader latency                    6 cycles from issue to output-buffer write (limit 7)
cell bus throughput               one cell per 14 ``core_clk`` cycles
static IR drop                    2.0% in a partition plus 1.0% in the top, 3% (36 mV of 1.2 V)
================================  ==============================================================

The kit has no SRAM model at -40 C. Its fast SRAM model (1.32 V, -55 C) is used at the fast
corner.

2. Data flow and units
======================

2.1 Data flow
-------------

A link byte enters its partition on ``link_data`` and ``link_valid`` and passes the port
register. The link's delineation engine hunts the HEC octet by octet, corrects single-bit header
errors in SYNC and descrambles the payload. The link's IMA frame tracker classifies every cell
as user, ICP, filler or stuff, checks the CRC-10 of ICP and filler cells, and follows the frame
sequence number F and the position k of every cell. The queue writer packs the cell into seven
64-bit words in the link's ring, with the ring tag in word 0. For every slot that it commits, the
partition sends a WRITTEN event to the top, preceded by a FRAME event when the slot holds
position 0.

The top counts the unread slots of every link from these events. The group reader serves the
active groups in turn. For a group at (F, k) it reads word 0 of the next member's slot ahead of
time and checks its tag. A user cell has its seven words copied into the output buffer, with the
delivery tag in place of the ring tag. ICP, filler, errored and stuff-marked slots cost one bank
read and no buffer space. The output stage sends the buffered cells on the cell bus.

2.2 Units
---------

The units are listed below, one module to a file. Units marked preliminary are described in this
document by the decisions that their RTL follows.

==============================  =========  ==========================================  ===========
File (``rtl/``)                 Level      Function                                    Status
==============================  =========  ==========================================  ===========
``imarx.v``                     top        partitions, read port registers, core       preliminary
                                           reset pipeline, scan wiring
``imarx_group_reader.v``        top        14-cycle window, look-ahead, tag check,     preliminary
                                           data reads, unread counts, overflow and
                                           starvation
``imarx_context_table.v``       top        64x64 SRAM, read-modify-write with bypass,  preliminary
                                           initialisation after reset
``imarx_group_fsm.v``           top        addition and removal of links at frame      preliminary
                                           boundaries, link and group state
``imarx_output_buffer.v``       top        512x64 SRAM, 73 cell slots, cell bus stage  preliminary
                                           with skid registers
``imarx_ahb_regs.v``            top        AHB-Lite slave, ID and BRIDGE, fabric side  preliminary
                                           of the crossing
``imarx_config_cdc.v``          top        request and acknowledge crossing, held      preliminary
                                           registers, core state into ``hclk``
``imarx_partition.v``           partition  eight links, four banks, bank select and    preliminary
                                           ``rd_data`` register
``imarx_link_input.v``          partition  link port registers, time-slot selection    preliminary
                                           when ENGINES is below 8
``imarx_cell_delineation.v``    partition  HEC hunt, presync, sync, header             preliminary
                                           correction, descrambler
``imarx_ima_frame_tracker.v``   partition  ICP, filler and stuff cells, CRC-10, F and  preliminary
                                           k, link frame state, commit decision
``imarx_queue_writer.v``        partition  packing into words, slot pointers,          preliminary
                                           per-bank write queues
``imarx_bank_port.v``           partition  bank arbitration (reader first), SRAM       preliminary
                                           capture register
``imarx_partition_regs.v``      partition  registers on the ``cfg_`` bus, counters,    preliminary
                                           event queues
``imarx_sram_2048x64.v``        partition  bank SRAM wrapper                           written
``imarx_sram_512x64.v``         top        output buffer SRAM wrapper                  written
``imarx_sram_64x64.v``          top        context table SRAM wrapper                  written
``imarx_clock_gate.v``          both       clock gate with test enable                 written
``imarx_sync.v``                top        two-stage synchroniser                      written
``imarx_reset_sync.v``          top        reset synchroniser with test bypass         written
==============================  =========  ==========================================  ===========

The instance names are fixed, because the floorplan finds the macros by them and by their
master names. The top holds ``u_partition0`` to ``u_partition3``, ``u_group_reader``,
``u_context_table`` (with ``u_sram``), ``u_group_fsm``, ``u_output_buffer`` (with ``u_sram``),
``u_ahb_regs``, ``u_config_cdc`` and ``u_core_reset_sync``. The partition holds
``u_link_input``, the engines ``g_engine[i].u_cell_delineation`` and
``g_engine[i].u_ima_frame_tracker``, ``u_queue_writer``, ``u_bank_port0`` to ``u_bank_port3``,
``u_partition_regs`` and the bank SRAMs ``u_sram0`` to ``u_sram3``, which are instantiated one by
one without a generate loop. The top instantiates the partition without a parameter override.

2.3 Ring and differential delay
-------------------------------

Each link owns a ring of 146 cell slots. A slot is seven words, so a ring takes 1,022 rows and the
two links of a bank take 2,044 of its 2,048 rows, leaving 4 unused. The row of a slot is given in
the interface datasheet (Ring address).

The ring absorbs the differential delay between the members of a group, because the reader holds
the cells of the earliest link until the latest link delivers the same position. The usable depth
is 136 slots. It is the most that an added link may hold unread when it joins its group, and it
is the threshold of the STARVED rule (section 4.4). The 9 slots between 136 and the OVERFLOW
threshold of 145 are the reaction margin of that rule. A cell is 424 bits. The time that the
ring covers at each rate is listed below.

================================================  ===========  ===========  ===========
Rate                                              Cell period  136 cells    146 cells
================================================  ===========  ===========  ===========
E1 payload, 30 timeslots of 64 kb/s, 1.920 Mb/s   220.8 us     30.0 ms      32.2 ms
E1 line, 2.048 Mb/s                               207.0 us     28.2 ms      30.2 ms
T1 payload, 24 timeslots of 64 kb/s, 1.536 Mb/s   276.0 us     37.5 ms      40.3 ms
================================================  ===========  ===========  ===========

Every case covers more than 25 ms of differential delay, even when the whole line rate is
counted as cells.

3. Partition
============

.. note::

   Preliminary. The partition RTL is being written to the decisions in this section.

3.1 Link input and engines
--------------------------

With ``ENGINES`` at 8, every link has its own delineation engine and frame tracker, and every
link port accepts a byte in every cycle. With ``ENGINES`` below 8, links share an engine by time
slot, and a link port that shares an engine accepts at most one byte every second cycle. The
parameter changes nothing else at the partition's ports.

3.2 Delineation and frame tracking
----------------------------------

The rules below complete the interface datasheet (Cell delineation, IMA frame tracking). The
reference model follows them, and the committed vectors depend on them.

+------------------+-------------------------------------------------------------------------------+
| Point            | Rule                                                                          |
+==================+===============================================================================+
| HEC window       | The HEC is checked at every octet in HUNT over the last five octets received. |
|                  | The window is zero after reset and is never cleared otherwise, so octets that |
|                  | arrived before HUNT was entered take part.                                    |
+------------------+-------------------------------------------------------------------------------+
| entry to SYNC    | The cell whose header completes the six correct HECs of PRESYNC is the first  |
|                  | cell in SYNC and is passed to the tracker. SYNC is entered in correction      |
|                  | mode.                                                                         |
+------------------+-------------------------------------------------------------------------------+
| incorrect HECs   | Every header with a nonzero syndrome counts towards the 7 consecutive         |
|                  | incorrect HECs, a corrected one too, and puts the engine in detection mode. A |
|                  | correct header returns it to correction mode.                                 |
+------------------+-------------------------------------------------------------------------------+
| HEC octet error  | A single-bit error in the HEC octet sets CORRECTED and counts in              |
|                  | ``HEC_CORRECTED``, although the header octets do not change.                  |
+------------------+-------------------------------------------------------------------------------+
| miscorrection    | The HEC has a distance of 4, so a 3-bit header error can be corrected into a  |
|                  | wrong header and delivered, as ITU-T I.432 allows.                            |
+------------------+-------------------------------------------------------------------------------+
| stuff cell       | Every valid ICP cell with LSI 0 that leaves the tracker in PRESYNC or SYNC    |
|                  | drops the next cell, whatever it holds. This includes the ICP that ends HUNT  |
|                  | and a valid ICP away from its expected position.                              |
+------------------+-------------------------------------------------------------------------------+
| return to HUNT   | The cell that sends the tracker back to HUNT keeps its slot and does not      |
|                  | start a new hunt.                                                             |
+------------------+-------------------------------------------------------------------------------+
| event order      | The STATE event of a change that a cell causes comes before that cell's FRAME |
|                  | and WRITTEN events.                                                           |
+------------------+-------------------------------------------------------------------------------+

3.3 Writing a cell
------------------

Every cell that the delineation engine sees in SYNC is written speculatively into the next free
slot of its link. Words 1 to 6 are written as the payload arrives. At the end of the cell the
tracker decides one of two outcomes.

- Commit. Word 0 (header and ring tag) is written, the slot pointer advances, and a WRITTEN event
  is sent. A FRAME event goes first when the cell is at position 0.
- Abandon. A stuff cell, a cell in IMA HUNT that is not a valid ICP, or the cell whose header is
  the seventh incorrect HEC leaves the slot pointer where it was, and the next cell overwrites
  the slot.

Word 0 is therefore always the last word of a slot to be written. The CRC-10 of an ICP or filler
cell is known only at the end of the cell, and the tag is final only then.

3.4 Banks and arbitration
-------------------------

A bank holds two links (interface datasheet, Ring address). Its bank port has a write queue of
three words for each of the two links, between the queue writer and the SRAM. A read from the top
always wins the bank, and the writer waits for a free cycle, taking the two queues in turn. No
word and no event is ever dropped.

Two links at one byte per cycle write 7 words per 53 cycles each, so a bank must give its writer
3.7 of every 14 cycles. The top's look-ahead limit (section 4.2) leaves at least 4. The bank
cycles of one 14-cycle window are listed below for the bank that holds the cell being moved.

======================================  ==========================  ===========
Use                                     Cycles of the window        Count
======================================  ==========================  ===========
data reads of the cell, words 0 to 6    0, 2, 4, 6, 8, 10, 12       7
look-ahead reads, allowed               3, 7, 11                    at most 3
free for the writer                     1, 5, 9, 13                 at least 4
writer need, two links at full rate     .                           3.7
======================================  ==========================  ===========

Cycles are counted at the reader's issue register. The bank sees each of them 2 cycles later,
which changes no count.

Every other bank is read only by look-ahead, on odd cycles, and leaves its writer at least 7
cycles of 14.

3.5 Read port
-------------

The read path has four registers. The port register takes ``rd_valid`` and ``rd_addr`` (edge 1),
the SRAM samples the address (edge 2), a capture register takes the SRAM output directly at the
macro's pins with no logic before it (edge 3), and the ``rd_data`` register takes the output of
the 4:1 bank select (edge 4). The latency is fixed at 4 cycles.

3.6 Events and configuration
----------------------------

Each link has its own event queue, and the queues are served in round-robin order onto the
``evt_`` port. A link produces at most a WRITTEN and a FRAME event per cell, and a cell takes 53
cycles at full rate, so eight links need about 0.3 events per cycle and the port keeps up. STATE
events follow state changes only. The configuration bus carries the partition registers of the
interface datasheet (Partition registers) with the handshake given there (Configuration).

4. Top
======

.. note::

   Preliminary. The top RTL is being written to the decisions in this section.

4.1 Read pipeline
-----------------

A read from the reader's issue register to the output-buffer write passes the registers listed
below. The requirement is at most 7 cycles, and the pipeline takes 6.

=====  ============================================================  ============
Edge   Register                                                      Place
=====  ============================================================  ============
0      issue register drives ``rd_valid`` and ``rd_addr``            top, reader
1      port register takes the request, bank decode                  partition
2      SRAM samples the address, reader before writer                partition
3      capture register at the macro's pins                          partition
4      4:1 bank select into the ``rd_data`` register                 partition
5      capture register of ``rd_data``                               top
6      output-buffer write (data read) or tag check (look-ahead)     top
=====  ============================================================  ============

The paths from edge 0 to 1 and from edge 4 to 5 each have a whole cycle for wire between the top
and a partition, which is up to about 2.6 mm for ``u_partition3``.

4.2 Window and look-ahead
-------------------------

The output buffer is single-ported, so the top runs a 14-cycle window. The use of each cycle is
listed below.

==========================  ==========================================  ==============================
Cycle of the window         Output buffer                               Bank read issued
==========================  ==========================================  ==============================
0, 2, 4, 6, 8, 10, 12       write of the word read 6 cycles before      data read of word c/2 of the
                                                                        cell being moved
1, 5, 9, 13                 read for the cell bus                       look-ahead, never to the bank
                                                                        of the data reads
3, 7, 11                    read for the cell bus                       look-ahead, any bank
==========================  ==========================================  ==============================

The reader moves at most one user cell per window, so the bus rate is one cell per 14 cycles. A
look-ahead reads word 0 of a slot that is next in service order and returns its tag 6 cycles after
issue. A slot whose tag shows a user cell at the expected (F, k) gets a cell slot of the output
buffer reserved, and its seven data reads are issued on the even cycles of a following window. A
dropped slot costs its look-ahead only. With up to seven look-aheads per window, the bus keeps its
rate as long as one slot in seven is a user cell (one in three when every slot that follows is in
the bank of the data reads), and any stall of the reader (context table, group change) is hidden
by the look-ahead.

The look-ahead limit keeps the writer's share of the bank (section 3.4). In cycles 1, 5, 9 and
13, no look-ahead goes to the bank that the window's data reads use. A window without data reads
has no limit.

4.3 Tag check
-------------

A slot is read only after its WRITTEN event has reached the top, and WRITTEN is sent only when
word 0 is in the bank, so a read never meets a slot that is still being written. The ring tag must
show the group's (F, k), and only a slot of TYPE user is delivered. The delivery tag of word 0 is
formed from the group, the global link number, the CORRECTED flag and (F, k).

4.4 Link state, overflow and starvation
---------------------------------------

The top keeps for every link its unread count (one more for each WRITTEN event, one less for
each slot that the reader finishes), its write slot, and its latest frame start (slot and F of
the last FRAME event). The admission rule is given in the interface datasheet (Adding a link).
At a boundary into F', a link whose latest frame start is F' + d (d of 0 or more) takes the read
slot s - d x M modulo 146, where s is the frame start's slot, and joins when at most 136 slots
from there are unread. A link whose latest frame start is F' - 1 takes the read slot s + M modulo
146, which is not written yet. Its unread count is signed and starts at zero or below, and the
group waits for it as for any member without an unread slot, with the STARVED rule in force. A
link further behind stays ADDING. The arithmetic holds because every position takes exactly one
slot from the entry to frame PRESYNC on.

A link is failed with OVERFLOW when its unread count reaches 145. The writer always fills the
slot after its last committed one. With 145 unread this is the last free slot. One more commit
would make the oldest unread slot the next one filled, and its words 1 to 6 would change while
its word 0 still showed the old tag, so a mixed cell would pass the tag check. The reader skips
the link from 145 on, before that can happen. A ring that is not read (a link in IDLE or
ADDING) wraps without effect.

A link is failed with STARVED when its group waits for that link's next slot while another member
of the group holds 136 or more unread slots. Without the rule, a member that stops delivering
bytes would block its group until every healthy member overflowed. The 9 slots between 136 and
145 take at least 9 x 53 = 477 cycles to fill at full rate. While ``cell_ready`` is high, the
reader comes back to a waiting group after serving the 15 other groups, which takes about
15 x 14 = 210 cycles, so a healthy member never reaches OVERFLOW first.

4.5 Context table
-----------------

The context table is a 64x64 SRAM. Word L holds link L's read position (slot, F and k), and word
32 + L its membership record (group, MEMBER, state and reason). The reader reads a word,
updates it and writes it back, and a read of a word whose write is still in flight takes the
new value from a bypass. The reader goes first, and the group state machine uses the cycles
that the reader leaves. The SRAM output (5.2 ns at the slow corner) is taken into a register
before any logic.

The SRAM is not cleared by reset. After every core reset the top writes all 64 words with their
reset values, one per cycle, before the reader and the state machine start. ``STATUS.INIT_DONE``
and ``core_ready`` rise when the last word is written.

4.6 Output buffer and cell bus
------------------------------

The output buffer is a 512x64 SRAM holding 73 cell slots of 7 words (511 rows). The reader
reserves a cell slot before it issues the data reads of a cell, and it waits while none is free.
The cell bus stage reads on odd cycles into a pair of skid registers, so a word already read
when ``cell_ready`` falls is held and sent later. The SRAM output (6.4 ns) is taken into a
register before any logic. The cell bus output registers take the output of the reset
synchroniser as an asynchronous reset, so ``cell_valid`` falls within 3 cycles of a core reset.

4.7 Group state machine
-----------------------

The group state machine adds and removes links at frame boundaries, as the interface datasheet
gives (Groups and links). It learns of a group's frame boundary from the reader, when the group
moves from (F, M - 1) to (F + 1, 0). It writes the membership records of the context table and
keeps ``GROUP[g].ACTIVE``.

4.8 Register bank and configuration crossing
--------------------------------------------

All configuration is held in the core (the top's core registers and the partition registers) and
is read back from there. The fabric side holds only ID and BRIDGE. An access to a core register
crosses with a four-phase request and acknowledge. The fabric's held address and write-data
registers and the core's held read-data register have no reset and are loaded only while their
handshake is idle. The core side takes the held address and write data into its own registers
in the cycle in which it accepts a request. It raises the acknowledge only while it still sees
the request high.

The core's reset state crosses into ``hclk`` as ``core_ready``, which is 0 from the assertion of
the core reset until the context table has been written. While the fabric sees ``core_ready`` at
0, core accesses get ERROR, a request in progress is abandoned with ERROR, and the fabric waits
for the synchronised acknowledge to be low before its next request. After its own reset, the core
side accepts a request only once it has seen the synchronised request low.

The acknowledge carries the core's interrupt state, the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``
taken bit by bit. While the bus is idle the fabric side issues a status poll, so ``irq`` follows
the core within 40 ``hclk`` cycles. The top routes the partition window of the register map to
the ``cfg_`` bus of partition p with ``cfg_addr`` = ``haddr[8:2]`` and ``cfg_addr[7]`` at 0.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

The clocks are listed below.

=============  ==========  ==========  ===========================================================
Clock          ``func``    ``shift``   Registers
=============  ==========  ==========  ===========================================================
``core_clk``   11.625 ns   40 ns       partitions, reader, context table, group state machine,
                                       output buffer, core registers, core side of the crossing
``hclk``       20 ns       40 ns       AHB-Lite slave, ID, BRIDGE, fabric side of the crossing
=============  ==========  ==========  ===========================================================

The two clocks are asynchronous in both modes. The signals that cross between them are listed
below. Nothing else crosses.

=============================  =============  =================================================
Signal                         Direction      Scheme
=============================  =============  =================================================
request                        to core        ``imarx_sync``
acknowledge                    to fabric      ``imarx_sync``
``core_ready``                 to fabric      ``imarx_sync``
interrupt state                to fabric      held, stable while the acknowledge is high
address, write data            to core        held, no reset, loaded only while idle
read data                      to fabric      held, no reset, loaded only while idle
=============================  =============  =================================================

Every path between the domains is bounded by a datapath-only maximum delay of 11.625 ns, one
period of the faster clock. This keeps held data ahead of the request or acknowledge that it
travels with, since the synchroniser takes at least one more destination cycle.

Both clocks enter on the north edge. The top's ``core_clk`` tree drives the four partitions'
clock pins, balanced against the insertion delay inside each partition, and the branch to
``u_partition3`` runs through the strip (section 8.2).

5.2 Resets
----------

``core_rst_n`` is asserted asynchronously into ``u_core_reset_sync``, which releases it after two
``core_clk`` edges and is bypassed by ``test_mode``. Its output passes a two-stage register
pipeline in the top. The pipeline output drives the ``core_rst_n`` of every partition, where it
is a synchronous reset, and it also resets the top's own core logic, so all core logic leaves
reset in the same cycle. The cell bus output registers and the ``core_ready`` flag take the
synchroniser's output directly as an asynchronous reset. They leave reset two cycles before the
rest, while their inputs still hold them idle.

``hresetn`` is the asynchronous reset of every fabric register. The system releases it
synchronously to ``hclk``, as AMBA requires, so it has no release synchroniser and is timed with
the AHB input budget.

A register that must be reset is never placed behind a clock gate that can be closed during reset,
because it would miss its synchronous reset. The effect of each reset at the ports is given in the
interface datasheet (Resets). The minimum lengths and what they must clear are listed below.

===============  ==============  ==================================================================
Reset            Minimum         Reason
===============  ==============  ==================================================================
``core_rst_n``   8 ``core_clk``  The reset reaches the cell bus registers and the ``core_ready``
                 cycles          flag at once and every synchronously reset register at the
                                 third edge. The synchroniser holds it 2 edges past the pin's
                                 release, so a reset of L cycles gives those registers L + 2
                                 reset edges, and no pipeline needs more than one. The
                                 ``core_ready`` flag stays low through the table's
                                 initialisation, so the fabric always sees it fall. The minimum of
                                 8 cycles leaves a wide margin over these needs and over a reset
                                 source that is not aligned to the clock.
``hresetn``      4 ``hclk``      The fabric's request falls at assertion. The core sees it low
                 cycles          within 2 ``core_clk`` cycles and lowers any acknowledge in the
                                 next, which is 35 ns. The fabric's acknowledge synchroniser is
                                 held clear by the reset, so it must not leave reset before the
                                 real acknowledge is low. 4 cycles (80 ns) cover the 35 ns twice
                                 over. The held address and data stay unchanged throughout,
                                 because they have no reset and are not loaded while the reset
                                 holds the handshake.
===============  ==============  ==================================================================

5.3 Test
--------

The modes are set by case analysis on ``test_mode`` and ``scan_en``, as listed below.

=============  =============  ===========  ==================================================
Mode           ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  ==================================================
``func``       0              0            ``core_clk`` 11.625 ns, ``hclk`` 20 ns
``shift``      1              1            both 40 ns
=============  =============  ===========  ==================================================

Capture cycles (``test_mode`` 1, ``scan_en`` 0) use the functional paths, which ``func`` already
times at shorter periods. In test mode, ``u_core_reset_sync`` passes ``core_rst_n`` straight
through, so every asynchronous reset is driven from a port, and both resets are held high during
shift. Every ``imarx_clock_gate`` has its test enable driven by ``scan_en``, so gated registers
shift.

The chains are stitched in the flow, about 500 flops each, and no chain mixes the two domains.
A partition has four chains. The top has four core chains and one fabric chain. In the RTL the
scan outputs are tied low. The numbering of the chains at the top's ports is given in the
interface datasheet (Scan chains).

6. Errors
=========

The behaviour at every error is listed below. A link that fails is skipped by the reader from
that moment and removed at its group's next frame boundary, with its ``IRQ_STATUS`` bit set, as
the interface datasheet gives (Failure and removal).

+--------------------------------------+------------------------------------------------------------+
| Error                                | Behaviour                                                  |
+======================================+============================================================+
| single-bit header error in SYNC,     | The header is corrected and the engine goes to detection   |
| correction mode                      | mode. The ring tag and the delivery tag show CORRECTED,    |
|                                      | and ``HEC_CORRECTED`` counts. The header still counts as   |
|                                      | an incorrect HEC.                                          |
+--------------------------------------+------------------------------------------------------------+
| other header error in SYNC           | The cell keeps its slot with the ring tag TYPE errored,    |
|                                      | and the reader drops it. ``HEC_DISCARDED`` counts.         |
+--------------------------------------+------------------------------------------------------------+
| 7 consecutive incorrect HECs         | The seventh cell takes no slot and counts in               |
|                                      | ``HEC_DISCARDED``. Delineation goes to HUNT with the       |
|                                      | descrambler history cleared, the tracker goes to HUNT and  |
|                                      | a STATE event is sent. An ACTIVE link fails with           |
|                                      | DELINEATION.                                               |
+--------------------------------------+------------------------------------------------------------+
| ICP or filler cell with a wrong      | Tagged with CRC_ERROR and not taken as a valid ICP. The    |
| CRC-10                               | reader drops it.                                           |
+--------------------------------------+------------------------------------------------------------+
| no valid matching ICP at an expected | ``ICP_ERRORS`` counts. PRESYNC returns to HUNT at once,    |
| ICP position                         | and SYNC after 2 in a row. An ACTIVE link fails with       |
|                                      | FRAME.                                                     |
+--------------------------------------+------------------------------------------------------------+
| stuff event (LSI 0)                  | The repeat cell is discarded before the writer and k does  |
|                                      | not advance. The ICP cell is tagged STUFF, and             |
|                                      | ``STUFF_EVENTS`` counts.                                   |
+--------------------------------------+------------------------------------------------------------+
| ring reaches 145 unread slots        | The link fails with OVERFLOW (section 4.4).                |
+--------------------------------------+------------------------------------------------------------+
| tag does not show the group's (F, k) | The slot is not delivered, and the link fails with TAG.    |
+--------------------------------------+------------------------------------------------------------+
| group waits for a member with no     | That member fails with STARVED (section 4.4), and the rest |
| unread slot while another member     | of the group goes on.                                      |
| holds 136 or more                    |                                                            |
+--------------------------------------+------------------------------------------------------------+
| ``cell_ready`` held low              | The output buffer fills and the reader waits. The rings    |
|                                      | fill, and a link that reaches 145 unread slots fails with  |
|                                      | OVERFLOW.                                                  |
+--------------------------------------+------------------------------------------------------------+
| AHB transfer that is not a whole     | Two-cycle ERROR response, no effect.                       |
| aligned word                         |                                                            |
+--------------------------------------+------------------------------------------------------------+
| core access while ``core_ready`` is  | Two-cycle ERROR response, no effect.                       |
| 0                                    |                                                            |
+--------------------------------------+------------------------------------------------------------+
| core reset during a core access      | The fabric abandons the request with ERROR and waits for   |
|                                      | the acknowledge to be low. The core clears its             |
|                                      | configuration and takes a new request only after it has    |
|                                      | seen the request low.                                      |
+--------------------------------------+------------------------------------------------------------+
| fabric reset during a core access    | The core either completes the access with the held address |
|                                      | and data, which stay unchanged, or never sees it. A write  |
|                                      | is applied whole or not at all.                            |
+--------------------------------------+------------------------------------------------------------+
| core reset during a cell on the bus  | ``cell_valid`` falls within 3 cycles and the cell is       |
|                                      | abandoned. The next cell starts with ``cell_first``.       |
+--------------------------------------+------------------------------------------------------------+

7. Timing budgets
=================

7.1 Ports
---------

The port budgets are listed below. A budget is measured from the mean clock arrival at the port
registers, and every top-level input and output is registered. The time left inside is the period
less the budget and the setup uncertainty of 0.35 ns. Every input is driven by ``sg13g2_buf_4``
and every output drives 20 fF.

+----------------------------------------------+--------------+---------------+-------------+
| Ports                                        | Clock        | Budget        | Left inside |
+==============================================+==============+===============+=============+
| ``link_data``, ``link_valid``                | ``core_clk`` | input 4.6 ns  | 6.68 ns     |
+----------------------------------------------+--------------+---------------+-------------+
| ``cell_ready``                               | ``core_clk`` | input 5.8 ns  | 5.48 ns     |
+----------------------------------------------+--------------+---------------+-------------+
| ``cell_data``, ``cell_valid``,               | ``core_clk`` | output 5.2 ns | 6.08 ns     |
| ``cell_first``                               |              |               |             |
+----------------------------------------------+--------------+---------------+-------------+
| ``hsel``, ``haddr``, ``htrans``, ``hwrite``, | ``hclk``     | input 10 ns   | 9.65 ns     |
| ``hsize``, ``hwdata``, ``hready``,           |              |               |             |
| ``hresetn``                                  |              |               |             |
+----------------------------------------------+--------------+---------------+-------------+
| ``hreadyout``, ``hresp``, ``hrdata``,        | ``hclk``     | output 9 ns   | 10.65 ns    |
| ``irq``                                      |              |               |             |
+----------------------------------------------+--------------+---------------+-------------+

The scan ports are timed in ``shift`` mode only.

7.2 SRAM capture
----------------

The bank SRAM's output is captured at the macro's pins. Its budget at the slow corner is listed
below.

==========================================================  ===========
Item                                                        ns
==========================================================  ===========
period                                                      11.625
setup uncertainty                                           -0.35
clock to output, 9.0 ns with 5% late derate                 -9.45
capture register setup                                      about -0.2
early derate of the capture clock (5% of about 2 ns)        about -0.1
left for the wire from the pins                             about 1.5
==========================================================  ===========

The SRAM's clock must therefore arrive no later than the capture register's. The output buffer
(6.4 ns, 6.72 ns derated) and the context table (5.2 ns, 5.46 ns derated) leave 4.6 ns and 5.8 ns
before setup, and are read into a register before any logic too.

8. Floorplan
============

8.1 Partition
-------------

The four banks stand in a 2 x 2 array, flush with the partition's north and south edges. The upper
two are in R0 with their pins down and the lower two in MX with their pins up, facing a central
horizontal band of logic. The link engines sit at the band's west end, the queue writer in its
middle and the bank ports under each macro's pin row. A column of about 30 um on the west side
carries the link wires from the south edge up to the band and holds no cells. A column of about
80 um on the east side holds the read and configuration port registers and runs up to the
interface pins. A halo of 10.08 um separates each macro from the cells that it faces. The
partition's width is made up as listed below.

==============================================  ==============
Part                                            um
==============================================  ==============
west column                                     30.24
bank macro                                      784.48
space between the banks of a row (two halos)    20.16
bank macro                                      784.48
halo                                            10.08
east column                                     81.76
partition width W                               1,711.20
==============================================  ==============

The width is chosen so that ``u_partition2`` and ``u_partition3`` stand 24 strap pitches apart
(1,751.04 um) with a channel of 39.84 um between them (section 9).

The height H is twice the macro height of 626.7 um plus the band, and it is a multiple of
15.12 um, the least common multiple of the 1.68 um reserved-track pattern and the 3.78 um row. The
banks then stand flush with both edges of the core, and the reserved tracks align in R0 and MX.
The band is sized for 52% utilisation. Utilisation is the standard-cell area after scan insertion
and placement repair over the area that can hold cells, which is the core (the partition less the
west column, 1,680.96 um wide) less two strips of banks with their halos. Each strip is 1,599.20 um
wide (two banks, the space between them and the east halo) and 636.78 um high (a bank and its
halo on the band side). For a cell area C the height is therefore

    H = (C / 0.52 + 2 x 1,599.20 x 636.78) / 1,680.96, rounded to a multiple of 15.12

Until a synthesised netlist exists, C is the planned 393,100 um2 (about 24.6 um2 for each of the
16,000 planned cells). This gives H = 1,663.20 um (110 x 15.12 um) and a band of 409.80 um, and the
partition is 1.71 x 1.66 mm. At RTL freeze C is the netlist's cell area plus 15 um2 per flop for
its scan version, increased by 18% for the clock tree and repair, and the height and the top's
coordinates follow. The east column holds little more than the port registers, so the band
itself runs at about 59%.

The link pins are on the south edge within the west column, and every other pin is on the east
edge within 130 um of the north corner (both in R0). The interface has 132 nets.

8.2 Top
-------

The top's outline is an L with its northeast quarter notched. Partitions stand 20 um inside the
die's edges, so that the top can spread and buffer the link pins, and facing blocks stand at most
40 um apart. The outline is made up as listed below, for the partition of section 8.1.

+----------------------------------------------------------------+------------+
| Part                                                           | um         |
+================================================================+============+
| width: margin, P1, channel, lower column of T, channel, P2,    | 5,472.16   |
| channel, P3, margin (20 + W + 40 + 178.72 + 40 + W + 39.84 + W |            |
| + 20)                                                          |            |
+----------------------------------------------------------------+------------+
| height: margin, P1, channel, P0, margin (20.16 + H + 38.64 + H | 3,405.36   |
| + 20.16)                                                       |            |
+----------------------------------------------------------------+------------+
| notch width, east of the 850 um upper part of T                | 2,850.96   |
+----------------------------------------------------------------+------------+
| notch height, north of the 80 um strip                         | 1,642.00   |
+----------------------------------------------------------------+------------+

The notch is 25% of the bounding box, and the outline is about 5.47 x 3.41 mm. The vertical
margins and the P0/P1 channel are multiples of 1.68 um, so the reserved tracks stay aligned
(section 8.3). The x origins of the partitions differ by whole strap pitches of 72.96 um (section
9). P1 and P2 stand 27 pitches (1,969.92 um) apart, which sets the lower column of T to 178.72 um.
The partitions are placed as listed below, with origins in um from the die's southwest corner.

================  ===================  ===========  =========================  ==========================
Instance          Origin               Orientation  Link pins face             Interface pins face
================  ===================  ===========  =========================  ==========================
``u_partition0``  (20, 1,722.00)       R0           P0/P1 channel              upper part of T, north end
``u_partition1``  (20, 20.16)          MX           P0/P1 channel              lower column of T, south
                                                                               end
``u_partition2``  (1,989.92, 20.16)    MY           south edge                 lower column of T, north
                                                                               end
``u_partition3``  (3,740.96, 20.16)    MY           south edge                 top of the P2/P3 channel,
                                                                               then the strip
================  ===================  ===========  =========================  ==========================

The top region T has three parts.

- The lower column, 178.72 um wide between ``u_partition1`` and ``u_partition2``, holds the port
  registers and repeaters of both interfaces. It is the top's own placement region and not a
  channel, so that no channel carries two partitions' interfaces.
- The upper part, 850 um wide and 1,683.36 um high east of ``u_partition0``, holds the reader,
  the context table and the group state machine near the notch corner, the output buffer next
  to the cell bus pins, and the AHB logic at the north edge. The two top macros are 784.48 um
  wide and fill most of its width.
- The strip, 80 um high along the notch's south edge, carries ``u_partition3``'s interface and
  clock 1.1 mm west to the upper part. It has 190 Metal3 tracks and 142 free Metal5 tracks for
  the 132 interface nets and the clock trunk.

The channels are P0/P1 (38.64 um), P2/P3 (39.84 um), and P0 to T, P1 to T and T to P2 (40 um
each). The top's pins are placed as listed below.

==========================================  ==================================================
Ports                                       Side
==========================================  ==================================================
links 0 to 15                               west edge, near the mouth of the P0/P1 channel
links 16 to 31                              south edge, at the link pins of P2 and P3
cell bus                                    west inner edge of the notch, at the inner corner
AHB-Lite, ``irq``, clocks, resets, scan     north edge
==========================================  ==================================================

8.3 Reserved Metal5 tracks
--------------------------

Metal5 runs horizontally at a pitch of 0.42 um. Every fourth track, counted on the top's grid, is
kept free of block shapes (signal, supply and pin) at both levels, which is a pattern of 1.68 um
with the reserved tracks at y = 0.84 + 1.68 n um. A reserved track is free when no block shape
overlaps its minimum-width wire (0.10 um either side of the centre line), and the block's shapes
keep the 0.21 um spacing to it. Partition heights and every partition's y origin are multiples
of 1.68 um, so the pattern is the same in R0, MX and MY.

Cell rows repeat every 3.78 um, which is 2 x 1.68 + 0.42 um. Each rail therefore steps 0.42 um
against the pattern, and every fourth rail lies on a reserved track. A stack from such a rail
straight to TopMetal1 would put its Metal5 pad (0.62 um) on the track. The rails instead join
Metal4 stripes under every TopMetal1 strap through Via1 to Via3, and the Via4 and TopVia1 cuts
stand on the Metal4 stripe in the gaps between reserved tracks, with the centre of the Metal5
pad 0.62 to 1.06 um above a reserved track's centre line. Metal5 supply stripes are at most
1.06 um wide and centred midway between two reserved tracks, on a multiple of 1.68 um.

9. Power grid and IR drop
=========================

Each partition's grid is listed below. The TopMetal1 straps are the partition's supply pins.

============  ==========================================  =========  ================================
Layer         Use                                         Width      Position
============  ==========================================  =========  ================================
Metal1        rails of every row                          0.44 um    every 3.78 um
Metal4        stripes under every TopMetal1 strap         1.60 um    as the straps
Metal5        stripes across the core and the banks'      0.96 um    VDD and VSS alternating every
              Metal4 supply pins                                     10.08 um, on multiples of 1.68
TopMetal1     straps                                      2.80 um    VDD at 53.04 + 72.96 k um, VSS
                                                                     36.48 um further
============  ==========================================  =========  ================================

The rails join the Metal4 stripes, every Via4 and TopVia1 cut lies inside a Metal5 stripe
(section 8.3), and the banks' VDD! and VDDARRAY! pins both connect to VDD. With 23 VDD straps
and 22 VSS straps on a width of 1,711.20 um, the straps are symmetric about the partition's
vertical centre line. The partitions are placed on the strap pitch, so the top's TopMetal1 straps
run through on the same tracks in every orientation, and they are the top's supply pins for the
chip's TopMetal2. Partitions route signals on Metal1 to Metal5. The top routes up to TopMetal1 and
has no TopMetal2 shapes, so the kit's TopMetal2 spacing rule for wide parallel lines does not
arise.

Static IR drop is computed at typ_1p20V_25C with the activity of the sustained workload. The
limit is shared between the levels, because their drops add. The shares are listed below, each
for VDD and VSS alike.

===============  ===========  ===========
Level            Share        mV at 1.2 V
===============  ===========  ===========
partition        2.0%         24
top              1.0%         12
total            3.0%         36
===============  ===========  ===========

10. Routing and manufacturability
=================================

The product's rules are applied by script from the kit's data, at both levels.

- Clock nets above the leaf buffers route on Metal4 and Metal5 only.
- Every cell with five or more signal pins, scan flops included, has one site of padding on each
  side at every legalisation.
- Every fourth Metal5 track stays free of block shapes (section 8.3).

A script reads the routed databases and reports clock trunk wire off Metal4 and Metal5, padding
violations and shapes on reserved tracks. All three must be zero.

11. Verification
================

11.1 Reference model vectors
----------------------------

The Python reference model and the testbench share two vector files in ``tests/cases/``. The
stimulus ``model_stim.hex`` has one 32-bit hexadecimal word per line, coded as listed below.
Configuration words come first, and each link's bytes are in stream order.

===========  ===================  =====================================================
Bits 31:30   Word                 Fields
===========  ===================  =====================================================
01           link configuration   20:16 link L, 11:8 group g, 1:0 M code (as ``GROUP.M``)
10           checked window       15:8 first FSN checked, 7:0 last FSN checked
00           byte                 20:16 link L, 7:0 the byte
11           end                  .
===========  ===================  =====================================================

The expected ``model_expect.hex`` has one 64-bit hexadecimal word per line. It holds the
delivered cells whose FSN lies in the checked window, 7 words each with the delivery tag in
word 0, each group's cells in delivery order and the groups in any interleaving.

The testbench configures everything before the first byte (partition ``LINK_CONFIG`` with ENABLE
and M, ``GROUP`` M, ``LINK`` MEMBER and GROUP, and ``CONTROL`` ENABLE). It then delivers every
configured link's bytes one per cycle from the same start cycle, drains the bus, and compares
the cells whose FSN lies in the checked window, group by group and exactly, with no loss, no
extra cell and the same order.

The committed vectors hold two groups (M = 32 and M = 64) of five links in all four partitions,
two of them sharing a bank, with corrected and discarded headers, ICP and filler CRC errors and
stuff events in the checked window. They contain no failure, removal or overflow, and the bus
load is 37%, so those cases and the throughput need runs of their own.

11.2 Throughput
---------------

The sustained workload prints ``FIGURE cycles_per_cell``. It is the number of ``core_clk``
cycles from the transfer of the first delivered cell's word 0 to that of the last, divided by the
number of cells less one, with ``cell_ready`` held high. The limit is 14.0. The offered load must
exceed one user cell per 14 cycles, and five links at one byte per cycle offer one per 10.9 cycles
at M = 32. A load above the bus rate fills the rings at the difference of the two rates, which
for those five links is about 36,000 cycles to 145 unread slots, and the measurement must end
before any ring gets there. At real
link rates an E1 link delivers a byte every 336 cycles, and the bus has about 40 times the
capacity that 32 links need.

11.3 Protocol models
--------------------

.. note::

   Preliminary. The models are being written, and their results and the decisions that they
   settle are added here.

The group-reader protocol is model checked in Murphi at the smallest size at which requests
collide. One model covers the messages between the links, the group state machine and the
reader (addition, removal, overflow, starvation and frame boundaries), and a message that a state
does not expect is an error. The other covers the reader's pipeline with the context table,
cycle by cycle, with only the stalls and bypasses of section 4. Both check ownership, data, order
and deadlock.
