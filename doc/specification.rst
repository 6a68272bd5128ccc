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

The main figures are listed below. The cell counts are those of the first synthesis of each
level's present RTL and are the design's size.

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
engines per partition             8, one for each link
SRAM macros                       16 x 2048x64 in the partitions, 1 x 512x64 and 1 x 64x64 in
                                  the top
ring per link                     146 cells of 7 words
cells at first synthesis          17,124 per partition (5,426 flops, 77 clock gates), 30,483 in
                                  the top's own logic (5,052 flops), against a plan of 16,000
                                  and 12,000
partition                         1,711.20 x 1,799.28 um
top outline                       L of 5,512.80 x 3,717.84 um (about 5.51 x 3.72 mm), northeast
                                  2,872.32 x 1,797.60 um notched
reader latency                    6 cycles from issue to output-buffer write (limit 7)
cell bus throughput               one cell per 14 ``core_clk`` cycles
static IR drop                    2.0% in a partition plus 1.0% in the top, 3% (36 mV of 1.2 V)
================================  ==============================================================

The kit has no SRAM model at -40 C. Its fast SRAM model (1.32 V, -55 C) is used at the fast
corner.

At its first synthesis the top's own logic has 2.5 times its planned 12,000 cells and the
partition 7% more than its planned 16,000. Synthesis flattens the design and gives no count by
unit, so the cause of the top's excess is a reading of the RTL and not a measurement. In the RTL
the group reader keeps 69 register bits for each of the 32 links, 2,208 in all against the top's
5,052 flops, with two 10-bit up and down counters, two saturating counters and their comparators
for each link. The group state machine adds 11 bits of link record for each link, and the link
selects of the join snapshot, the ``LINK`` read-back and the record write-back are 32-to-1
multiplexers. The partition's outline and the top's outline follow the synthesised area (section
8.1).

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

The units are listed below, one module to a file, with the instances that hold them.

==============================  =========  ==========================================  ===================================
File (``rtl/``)                 Level      Function                                    Instances
==============================  =========  ==========================================  ===================================
``imarx.v``                     top        reset synchroniser and pipeline,            ``imarx``
                                           partitions, partition configuration bus,
                                           unused-address answer, ``core_ready``
``imarx_group_reader.v``        top        event capture, per-link counts, 14-cycle    ``u_group_reader``
                                           window, look-ahead, tag check, move queue,
                                           data reads
``imarx_context_table.v``       top        64x64 SRAM, port priority, read register,   ``u_context_table``
                                           bypass, initialisation after reset
``imarx_group_fsm.v``           top        link records, failures, starts, joins,      ``u_group_fsm``
                                           removal, core registers 0x100 to 0x1FF
``imarx_output_buffer.v``       top        512x64 SRAM ring of 73 cells, skid          ``u_output_buffer``
                                           registers, cell bus registers
``imarx_ahb_regs.v``            top        AHB-Lite slave, ID and BRIDGE, fabric side  ``u_ahb_regs``
                                           of the crossing
``imarx_config_cdc.v``          top        request and acknowledge crossing, held      ``u_config_cdc``
                                           registers, ``core_ready`` into ``hclk``
``imarx_partition.v``           partition  engines, bank SRAMs, read path, port        ``u_partition0`` to ``u_partition3``
                                           registers
``imarx_link_input.v``          partition  link port registers, ENABLE mask            ``u_link_input``
``imarx_cell_delineation.v``    partition  HEC hunt, presync, sync, serial header      ``g_engine[i].u_cell_delineation``
                                           correction, descrambler
``imarx_ima_frame_tracker.v``   partition  ICP, filler and stuff cells, CRC-10, F and  ``g_engine[i].u_ima_frame_tracker``
                                           k, frame state, commit decision, ring tag
``imarx_queue_writer.v``        partition  packing into words, ring pointers, rows     ``u_queue_writer``
``imarx_bank_port.v``           partition  write queues, reader-first arbitration,     ``u_bank_port0`` to ``u_bank_port3``
                                           SRAM capture register
``imarx_partition_regs.v``      partition  ``cfg_`` port, link registers, counters,    ``u_partition_regs``
                                           event queues
``imarx_sram_2048x64.v``        partition  bank SRAM wrapper                           ``u_sram0`` to ``u_sram3``
``imarx_sram_512x64.v``         top        output buffer SRAM wrapper                  ``u_output_buffer.u_sram``
``imarx_sram_64x64.v``          top        context table SRAM wrapper                  ``u_context_table.u_sram``
``imarx_clock_gate.v``          partition  clock gate with test enable                 77 in each partition
``imarx_sync.v``                top        two-stage synchroniser                      three in ``u_config_cdc``
``imarx_reset_sync.v``          top        reset synchroniser with test bypass         ``u_core_reset_sync``
==============================  =========  ==========================================  ===================================

The floorplan finds the macros by these instance names and by their master names. The bank
SRAMs ``u_sram0`` to ``u_sram3`` are instantiated one by one without a generate loop. The top
instantiates the partition without a parameter override.

One delineation engine a link is the only form that is built, so ``ENGINES`` must be 8, and
elaboration stops with an error for any other value rather than build eight engines under
another count. The requirements accept 4 to 8 engines, with links sharing an engine by time
slot below 8. Sharing would halve each link port's byte rate and put a time-slot selector ahead
of every engine, and it is not built. Eight is the value because it is the built one. Its first
synthesis gave 17,124 cells a partition, 7% above the planned 16,000, which makes it the nearest
to the plan of the values from 4 to 8 that are built. ``tests/engines/run.sh`` elaborates the
partition at 8 and checks that 4, 6 and 7 stop with the partition's message.

2.3 Ring and differential delay
-------------------------------

Each link owns a ring of 146 cell slots. A slot is seven words, so a ring takes 1,022 rows and the
two links of a bank take 2,044 of its 2,048 rows, leaving 4 unused. The row of a slot is given in
the interface datasheet (Ring address).

The ring absorbs the differential delay between the members of a group, because the reader holds
the cells of the earliest link until the latest link delivers the same position. The usable depth
is 136 slots that the reader has not yet looked at, the threshold of the STARVED rule (section
4.4). An added link may hold at most 132 unread slots when it joins its group, 4 below that
threshold (section 4.6). The 9 slots between 136 and the OVERFLOW threshold of 145 are the
reaction margin of the STARVED rule.
A cell is 424 bits. The time that the ring covers at each rate is listed below.

================================================  ===========  ===========  ===========
Rate                                              Cell period  132 cells    146 cells
================================================  ===========  ===========  ===========
E1 payload, 30 timeslots of 64 kb/s, 1.920 Mb/s   220.8 us     29.1 ms      32.2 ms
E1 line, 2.048 Mb/s                               207.0 us     27.3 ms      30.2 ms
T1 payload, 24 timeslots of 64 kb/s, 1.536 Mb/s   276.0 us     36.4 ms      40.3 ms
================================================  ===========  ===========  ===========

Every case covers more than 25 ms of differential delay, even when the whole line rate is
counted as cells. A delay of 25 ms is 113.2 cell periods at the E1 payload rate and 120.8 at
the E1 line rate.

3. Partition
============

3.1 Link input and engines
--------------------------

Every link has its own delineation engine and frame tracker, and every link port accepts a byte
in every cycle. The link ports come from the top's pins with no register in the top, so the
partition's port registers in ``u_link_input`` are the first stage of the link path. The ENABLE
mask of ``LINK_CONFIG`` acts after the port register.

The stages of the link path are listed below for a byte that is on ``link_data`` in cycle t.

=========  =====================  ================================================================
Cycle      Stage                  Registers loaded at the end of the cycle
=========  =====================  ================================================================
t          port                   ``u_link_input`` data and valid
t + 1      window                 five-octet window (no reset) and its 8-bit remainder modulo
                                  x^8 + x^2 + x + 1, updated octet by octet
t + 2      delineation            state, position counter, HEC counts, descrambler history,
                                  header register, payload octet
t + 3      tracker and writer     CRC-10, ICP fields, assembly register (a word is complete at
                                  payload octet 8n + 7), row
t + 4      queue push             bank write queue entry
t + 5 on   bank write             SRAM write in the first cycle in which the bank has no read
=========  =====================  ================================================================

The remainder of the window is updated with each octet and is not computed from the window. Until
five octets have arrived after reset, the octet that leaves the window is taken as zero.

When the last payload octet of a cell is on the port in cycle t, the tracker decides in t + 4,
the commit and the tag are registered in t + 5, word 0 is pushed in t + 6 and written into the
SRAM in t + 7 at the earliest. Its WRITTEN event enters the link's event queue in t + 9 at the
earliest and reaches ``evt_valid`` in t + 10 at the earliest. A HEC octet on the port in cycle t
changes the delineation state in t + 2, and the STATE event reaches ``evt_valid`` in t + 5 at the
earliest.

3.2 Delineation and frame tracking
----------------------------------

The rules below complete the interface datasheet (Cell delineation, IMA frame tracking). The
reference model and the RTL follow them, and the committed vectors depend on them.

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
| valid ICP        | An ICP cell whose offset is M or more is not a valid ICP.                     |
+------------------+-------------------------------------------------------------------------------+
| stuff cell       | Every valid ICP cell with LSI 0 that leaves the tracker in PRESYNC or SYNC    |
|                  | drops the next cell, whatever it holds. This includes the ICP that ends HUNT  |
|                  | and a valid ICP away from its expected position.                              |
+------------------+-------------------------------------------------------------------------------+
| return to HUNT   | A tracker decision uses the state at the cell's arrival. The cell that sends  |
|                  | the tracker back to HUNT keeps its slot and does not start a new hunt.        |
+------------------+-------------------------------------------------------------------------------+
| IMA state        | While delineation is not in SYNC, the IMA frame state reads HUNT in the same  |
|                  | cycle, with no STATE event of its own.                                        |
+------------------+-------------------------------------------------------------------------------+
| event order      | A link's events leave in the order of their instants. STATE is sent when the  |
|                  | state changes, WRITTEN when word 0 is written, and FRAME just before its      |
|                  | WRITTEN. In one cycle WRITTEN goes first. The STATE event of a change that a  |
|                  | cell causes therefore comes before that cell's FRAME and WRITTEN, and a       |
|                  | STATE that leaves SYNC at the next header can come before the WRITTEN of the  |
|                  | cell committed just before it.                                                |
+------------------+-------------------------------------------------------------------------------+
| ENABLE 0         | Bytes are dropped after the port register. Delineation goes to HUNT, the      |
|                  | correction search stops and the tracker follows. A partly written slot is     |
|                  | abandoned, and the ring pointers and counters keep their values.              |
+------------------+-------------------------------------------------------------------------------+
| DESCRAMBLE 0     | Only the XOR is bypassed. The descrambler history still shifts.               |
+------------------+-------------------------------------------------------------------------------+
| M reduced in     | k counts on to the old M - 1 before it wraps. At the next expected ICP        |
| traffic          | position the tracker returns to HUNT whatever the cell holds, and the cell    |
|                  | keeps its slot. Whether that cell is a valid ICP is judged with the new M.    |
+------------------+-------------------------------------------------------------------------------+
| M increased in   | The larger M applies from the next cell, and the rule for expected ICP        |
| traffic          | positions decides whether the link stays in SYNC.                             |
+------------------+-------------------------------------------------------------------------------+

3.3 Serial header correction
----------------------------

Single-bit header correction is a serial Meggitt search and not a parallel syndrome decoder over
the 40 bits, which saves about 1,000 cells. On an incorrect HEC in SYNC and correction mode, the
engine loads the syndrome. In each of the next 40 cycles the syndrome is multiplied by x and
compared with x^39 modulo the generator, and the header register rotates by one bit, so the bit
in error is inverted as it passes. The search ends 40 cycles after the HEC octet, long before the
cell's 48 payload octets have arrived. The tracker samples the errored and corrected flags and the
ICP header match at payload octet 47. ``HEC_CORRECTED`` and ``HEC_DISCARDED`` count such a cell
when the search ends.

3.4 Writing a cell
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
cell is known only at the end of the cell, and the tag is final only then. The queue writer keeps
the ring pointer of each link and fills the ``LINK`` field of the tag.

3.5 Banks and write queues
--------------------------

A bank holds two links (interface datasheet, Ring address). Its bank port has a write queue of
two words for each of the two links, so four entries of 64 data bits, an 11-bit row and a word-0
flag, each entry behind its own clock gate. A read from the top always wins the bank. Otherwise
the two queues take turns when both are waiting. No word and no event is ever dropped.

Two links at one byte per cycle write 7 words per 53 cycles each, so a bank must give its writer
3.7 of every 14 cycles. The top's look-ahead limit (section 4.3) leaves at least 4. The bank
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
which changes no count. Every other bank is read only by look-ahead and leaves its writer at least
7 cycles of 14.

The queue depth of two words follows from the spacing of the free cycles. A simulation of one bank
over every phase of two links at one byte per cycle, with random gaps and the writer held to cycles
1, 5, 9 and 13 of each window, filled a link's queue to 2 words at most and kept a word waiting
for 11 cycles at most. The depth has no margin beyond this. If the four free cycles of a window
came together, 3 words would be needed, and an overflowing queue would corrupt a ring word
without any report. The depth therefore depends on the look-ahead limit being spread over the
window as in section 4.3.

3.6 Read port
-------------

The read path has four registers. The port register takes ``rd_valid`` and ``rd_addr`` (edge 1),
and the bank decode and the read or write address select feed the SRAM, which samples the address
(edge 2). A capture register takes the SRAM output directly at the macro's pins with no logic
before it (edge 3), and the ``rd_data`` register takes the output of the 4:1 bank select (edge
4). Both are clock-gated by the registered read flag. The latency is fixed at 4 cycles, and
``rd_data`` keeps its value until the next read returns.

3.7 Events
----------

Each link has an event queue of 4 entries of 6 bits (code and STATE value). The FRAME number is
held once per link, because two FRAME events of one link are at least a cell apart. The longest
burst of one link is 4 entries: an IMA STATE at the end of a cell, its FRAME and WRITTEN, and the
two delineation STATE changes from SYNC to HUNT and from HUNT to PRESYNC at the next header.

The queues are served round robin onto the ``evt_`` port, one event per cycle. The links above the
last one granted come first, then the lowest, so a waiting link is served within 8 cycles. A
FRAME and WRITTEN entry takes two grants of its link, FRAME (F) first and WRITTEN (s) later. The
slot number s comes from a per-link slot counter (0 to 145) in the event logic, which advances
with every WRITTEN and follows the writer's ring pointer, because the word-0 writes of a link are
in commit order. A STATE event is sent whenever the pair of IMA and delineation states differs
from that of the cycle before. Events are never merged. A link at one byte per cycle produces at
most 2 events per 53 cycles, so eight links use at most 0.3 of the port.

3.8 Counters
------------

The counters are 8 bits wide, wrap at 256 and reset to 0. They count the events listed below.

+-------------------+---------------------------------------------------------------------------+
| Register          | Counts                                                                    |
+===================+===========================================================================+
| ``HEC_CORRECTED`` | headers in SYNC with an incorrect HEC in correction mode whose syndrome   |
|                   | is that of a single-bit error in any of the 40 bits                       |
+-------------------+---------------------------------------------------------------------------+
| ``HEC_DISCARDED`` | headers in SYNC with an incorrect HEC that are not corrected, including   |
|                   | the seventh, which ends SYNC                                              |
+-------------------+---------------------------------------------------------------------------+
| ``ICP_ERRORS``    | cells in PRESYNC or SYNC at the expected ICP position that are not a      |
|                   | valid ICP with the expected F and k, including the one that returns the   |
|                   | tracker to HUNT. The cell whose header is the seventh incorrect HEC is    |
|                   | not seen by the tracker and is not counted. The cell at which a reduced M |
|                   | makes the link hunt again counts only when it is not a valid ICP with the |
|                   | expected F and k.                                                         |
+-------------------+---------------------------------------------------------------------------+
| ``STUFF_EVENTS``  | cells discarded as the stuff cell after a valid ICP with LSI 0            |
+-------------------+---------------------------------------------------------------------------+
| ``CELLS_WRITTEN`` | word-0 writes into the bank, at the same instants as WRITTEN              |
+-------------------+---------------------------------------------------------------------------+

Each kind of counter has one incrementer, which serves the eight links in turn. An event sets a
pending bit, and the count is updated at most 8 cycles later. Two events of one link's counter are at
least 13 cycles apart, so none is lost.

3.9 Configuration port
----------------------

The ``cfg_`` inputs are registered, and a request is accepted in the cycle after ``cfg_valid``
is first seen. ``cfg_ready`` and ``cfg_rdata`` are high exactly 3 cycles after ``cfg_valid``
rises. The port then waits until it sees ``cfg_valid`` low before it accepts another request.
Writes return 0. Only bits 3:0 of ``LINK_CONFIG`` can be written, and reads of 0x38 to 0xFF
return 0.

3.10 Reset and clock gates
--------------------------

The partition registers its ``core_rst_n`` input once, like every other input, and uses the
register as the synchronous reset of its control registers. Data registers (window, assembly,
queue entries, capture, header, tag and ``rd_data``) have no reset. The 77 clock gates are
those of the 8 header registers, the 8 assembly registers, the 16 bank-queue entries, the 4
capture registers, ``rd_data`` and the 40 counters, and every one has its test enable driven by
``scan_en``.

4. Top
======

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
5      capture register of ``rd_data``, 4:1 partition select         top
6      output-buffer SRAM samples the word (data read), or the       top
       tag check result is registered (look-ahead)
=====  ============================================================  ============

The paths from edge 0 to 1 and from edge 4 to 5 each have a whole cycle for wire between the top
and a partition, which is up to about 2.6 mm for ``u_partition3``. One ``rd_addr`` register
drives all four partitions, and ``rd_valid`` has one bit for each.

4.2 Window
----------

The output buffer is single-ported, so the top runs a 14-cycle window, counted by ``window``
from 0 to 13. The use of each cycle is listed below, with the cycle counted when the issue
register holds the read (edge 0).

==========================  ================================  ===========================================
Cycle of the window         Output buffer pins                Issue register
==========================  ================================  ===========================================
0, 2, 4, 6, 8, 10, 12       read for the cell bus             data read of word c/2 of the cell moved in
                                                              this window
1, 3, 5, 7, 9, 11, 13       write of the word issued 5        look-ahead, limited in 1, 5, 9 and 13
                            cycles before                     (section 4.3)
==========================  ================================  ===========================================

The reader moves at most one user cell per window, so the bus rate is one cell per 14 cycles. A
cell is moved as follows.

- Cycle 10. The head of the move queue is taken for the next window if the output buffer has
  room. It is delivered, and 7 words of the buffer are reserved, when its link is not overrun
  and held 144 or fewer unread slots in cycle 9 (section 4.4). Otherwise it is dropped and
  finished at once, because the writer may reach its slot before its data reads end.
- Cycle 11. The row of the slot's word 0 is computed.
- Cycle 13. Word 0 is prepared and then issued in cycle 0. Word w is prepared in cycle 2w - 1 and
  issued in cycle 2w.
- Cycle 12 of the window that carries the data reads. The slot is finished (its link's unread
  count falls by one) once word 6 has been issued.

For word 0, bits 31:0 of the word written into the buffer are replaced by the delivery tag
(group, global link, six zero bits, ring-tag bit 27 and ring-tag bits 15:0).

4.3 Look-ahead
--------------

A look-ahead reads word 0 of the slot that is next in service order and checks its tag. It is
decided in two steps, step A in an even cycle and step B in the following odd cycle, and the
issue register takes it 4 cycles after step B. Its stages are listed below for a look-ahead
issued in cycle c, which is odd.

==============  ============================================================================
Cycle           Action
==============  ============================================================================
c - 5, step A   For the group being served and for the standby group, whose turn comes
                next, find the first ACTIVE member at or above the cursor, and the first
                member overall for position k + 1. Choose the next two groups round robin
                among the ready groups (active, not at a boundary and not waiting), starting
                at the standby group.
c - 4, step B   Act on the candidate (listed below), update the group's (F, k) and cursor,
                and load the next group, or the same group after a hold, and the next
                standby group.
c - 3           The context table reads word L.
c - 2           SRAM access (5.2 ns at the slow corner).
c - 1           The slot comes from the table's register or bypass. The row is
                (L & 1) x 1022 + 7 x slot, and the next read position is (slot + 1 modulo
                146, and k + 1, or F + 1 and 0).
c               The issue register drives ``rd_valid`` and ``rd_addr``, and the next read
                position is written back into word L.
c + 5           The top's capture register holds the word, and the tag is compared.
c + 6           The result is registered and acted on (section 4.5).
==============  ============================================================================

Step B has five outcomes.

- Boundary. When k = M - 1 and no member is left, the group moves to (F + 1, 0) and is held at
  its boundary until the group state machine has done the boundary (section 4.7).
- Skip. A member that is no longer ACTIVE is passed over.
- Issue. The member has an unissued slot, its link has 9 or fewer slots inside the reader
  (section 4.4), fewer than 12 look-aheads and queued moves are outstanding, and the bank limit
  does not apply.
- Hold. The member has an unissued slot, but its link has 10 slots inside the reader (the link
  limit), 12 look-aheads and queued moves are outstanding (the limit of 12), or the bank limit
  applies. The group being served stays the group of the next step. With seven ready groups, a
  held group that lost its turn would come back at the same window cycle every time and be held
  every time.
- Wait. The member has no unissued slot. The group waits (section 4.4), unless another member
  holds 136 or more unissued slots, in which case the member fails with STARVED.

A step that issues nothing for its own group issues the standby group's candidate in the same
cycle, provided that the candidate is ACTIVE, has an unissued slot, is not at its boundary, is
outside the bank limit and its own link limit, and that fewer than 12 look-aheads and queued moves
are outstanding. This applies to a boundary, a skip, a wait and a hold by the bank limit or the
link limit. The standby group is another group, so its candidate is another link. A hold by the
limit of 12 and a STARVED failure issue nothing. The step's own outcome is applied as listed above,
and the standby group's (F, k) and cursor are updated. The standby group is never the group being
served, so the two updates never meet in one group. Its candidate uses the standby group's turn in
the following way.

- After a hold, the held group takes the next step, and the next standby is the group after the
  standby.
- After a boundary, a skip or a wait, the next step goes to the group after the standby. That
  step has no standby candidate, and the round robin goes on from the group after it.
- Neither rule goes back onto the standby group in the next step, because its loaded position
  would be stale. When the standby group is the only ready group, its candidate is not issued.

Every ready group takes one turn in each round. A held group takes its turn late and does not lose
it. A dropped slot costs its look-ahead only. A window holds seven look-aheads, so the bus can keep
its rate while one slot in seven is a user cell, and one in three when every slot that follows is
in the bank of the data reads. The look-ahead hides the reader's own stalls (context table, group
change), and the standby group's candidate takes the cycles that the bank limit, the link limit,
the boundaries, the skips and the waits leave. A step held by the limit of 12 still issues nothing.
The user cells of several groups can come in the same few windows and wait as queued moves, and the
limit of 12 leaves room beside them for the look-aheads of a window. With one user cell in seven
slots, each group also spends a turn at its ICP slot and one at its boundary in every M slots, so
the rate is 14 x 66 / 64 = 14.44 cycles a cell for M = 64. A boundary turn mostly shares its cycle
with a standby candidate, while an ICP slot takes a look-ahead of its own.

With seven one-link groups in banks of their own, M = 64 and a user cell in every seventh slot of
each, the bench's rate test (not one of its twelve runs, ``tests/reader_rate/run.sh``) takes 14.18,
14.00 and 14.35 cycles a cell with seeds 1, 2 and 3, so it meets the rate with each seed. With
three groups of two links (links 0 and 5, 10 and 15, 20 and 25), the bench's ``pairrate`` test
takes 14.18 cycles a cell with each of the three seeds and meets its rate of 14 x 131 / 128 =
14.33.

The look-ahead limit keeps the writer's share of the bank (section 3.5). A step B in window cycle
11, 1, 5 or 9, which issues in cycle 1, 5, 9 or 13, never issues to the bank (link bits 4:1) of
the cell whose data reads that window carries. For step B in cycle 11 this is the next window's
cell, which was chosen in cycle 10. A window without data reads has no limit.

4.4 Per-link and per-group state
--------------------------------

The reader keeps the state listed below for every link. Counts are signed where a join can make
them negative.

==================  ========  =================================================================
State               Bits      Content
==================  ========  =================================================================
last slot           8         slot of the last WRITTEN event
frame, next         8, 1      F from the last FRAME event, and whether the next WRITTEN is a
                              frame start
since               9         slots since the latest frame start, that slot included,
                              saturating
fresh               1         the last WRITTEN slot was at position 0
run                 8         slots written since the link last entered frame PRESYNC, the slot
                              of the ICP cell that entered it included, saturating
idle ticks          2         ticks of a 65,536-cycle counter since the last WRITTEN event,
                              saturating at 3
states              4         delineation and IMA frame state from STATE events
unread              10        slots written and not yet finished by the reader
unissued            10        slots written and not yet looked at
overrun             1         the writer has written a slot with 145 or more unread while the
                              link was not ACTIVE
==================  ========  =================================================================

The unread and unissued counts follow WRITTEN events in every state of the link, so that they
still show where the writer stands after the link has left ACTIVE. A WRITTEN event while the link
is not ACTIVE and its unread count is 145 or more sets the overrun flag, and from then on the
counts no longer follow WRITTEN events. Their difference then stays the number of the link's
slots inside the reader (looked at and not finished). At a join or start the counts are loaded
with the join count (section 4.6), plus the WRITTEN event of that cycle, and the overrun flag is
cleared. Six flags are registered from the counts: a slot is available (unissued above 0), the
link is full (unissued of 136 or more), the link overflows (unread of 145 or more while ACTIVE), a
move of the link may be read (not overrun and unread of 144 or less), the link is busy (unread and
unissued differ) and the link has room for a look-ahead (unread less unissued of 9 or less). The
room flag is registered two cycles after the issue that it counts, and two steps B of one link are
at least two cycles apart, so it is exact for the next step. A finish reaches it one cycle late,
which only delays an issue.

For every group the reader keeps F, k, the cursor (0 to 32), the boundary flag, the waiting flag
and the passed flag. The waiting flag is set by a wait (section 4.3) and cleared as listed below.

- A WRITTEN event of any link whose GROUP is the group, in the cycle in which the top captures
  the event and again in the cycle after. The available flag is registered from the unissued
  count one cycle after the count moves, so a step B in the cycle after the capture can still
  see no slot and wait, and the second clear undoes that wait.
- Any link leaving ACTIVE, in every group, so that a group waiting for a member that has
  failed passes over it.
- A start of the group and the end of its boundary.

The passed flag is set when a step B issues to or skips the last ACTIVE member of position k,
and cleared at every other issue or skip, at a boundary step and at a start. ``GROUP`` reads
(F, k + 1), or (F + 1, 0) after k = M - 1, while it is set.

A link is failed with OVERFLOW when its unread count reaches 145. The writer always fills the
slot after its last committed one. With 145 unread this is the last free slot. One more commit
would make the oldest unread slot the next one filled, and its words 1 to 6 would change while
its word 0 still showed the old tag, so a mixed cell would pass the tag check. The reader skips
the link from 145 on, before that can happen. The ring of a link that is not ACTIVE wraps
without effect on the reader, except for the slots that the reader took before the link left
ACTIVE. A move of such a slot is read only while the link holds 144 or fewer unread slots and
is not overrun (section 4.2), which keeps the writer at least two slots short of it. A link
commits a slot at most every 53 cycles, and the data reads of a move end 18 cycles after it is
taken in cycle 10, so at most one more slot is committed while they run. The count read in cycle
9 lags the writer by the latency of the WRITTEN event as well, estimated at up to about 30 cycles
from sections 3.5 and 3.7 and not measured, so the window from the last counted commit to the
last data read is about 48 cycles, under one cell time by about 5 cycles.

A link is failed with STARVED when its group waits for that link's next slot while another member
of the group holds 136 or more unissued slots. Without the rule, a member that stops delivering
bytes would block its group until every healthy member overflowed. The rule counts unissued slots,
not unread ones, because the slots of a member that are inside the reader (looked at and not
finished) can number up to 10 while the cell bus is stalled, and counted, they would fail the
member that the group waits for while it still delivers. The 9 slots between 136 and 145 take at
least 9 x 53 = 477 cycles to fill at full rate. A healthy member writes a slot at least every 53
cycles at full rate, and every WRITTEN of the group clears its waiting flag, so the waiting member
is looked at again within 53 cycles plus one round of the other groups (at most 16 steps of 2
cycles). The margin is counted from the unissued slots, so the member's slots still inside the
reader come out of it. A member ahead holds at most 134 unissued slots while the group waits at the
newest slot of a member behind (section 4.6). The link limit of section 4.3 keeps at most 10 slots
of any link inside the reader, whether they are look-aheads, queued moves, moves in the 2 move
stages or dropped slots that finish with a later move of the link. A member ahead whose member
behind keeps delivering therefore stays at 144 unread or below. When the member behind has stopped,
the member ahead needs 2 more slots, at least 106 cycles, to reach 136, and while the cell bus runs
7 of the 10 slots leave in that time. A healthy member therefore reaches OVERFLOW first only while
``cell_ready`` is held low, when every ring fills.

4.5 Tag check
-------------

A slot is read only after its WRITTEN event has reached the top, and WRITTEN is sent only when
word 0 is in the bank, so a read never meets a slot that is still being written. The data reads
of a move start only while the writer is at least two slots short of the slot (section 4.4), so
they never meet a slot that is being written again. The ring tag must show the group's (F, k).
The result of a look-ahead is handled in one of three ways.

- A matching tag of a user cell (TYPE 0 and STUFF 0) puts the slot into the move queue of 12
  entries, and the cell is delivered unless the check of cycle 10 drops it (section 4.2).
- A tag that does not match on an ACTIVE link fails the link with TAG.
- Every other result is dropped, and the slot is finished.

A result whose link has left ACTIVE since its look-ahead is dropped, except after STARVED, which
only fails a link that has nothing left to read, so its earlier slots are still delivered. Moves
that are already queued when their link leaves ACTIVE, for a failure or a leave, stay in the
queue and pass the check of cycle 10 like any other, so they are delivered while their slots are
intact. Each is judged when it is taken, and a dropped move finishes its slots at once, so a
later move of the same link can pass after an earlier one was dropped. A delivered cell is therefore always the seven words of one slot, with the F and k of its
tag.

4.6 Joins
---------

The admission rule is given in the interface datasheet (Adding a link). The group state machine
applies it at a group's boundary into frame F', after the reader has advanced F. For each link
of the group in ADDING it takes a snapshot of the reader's state of that link (since, F, last
slot, run and IMA state) and computes d = F_link - F' modulo 256, where F_link is the F of the
link's latest frame start. The cases are listed below, with M the group's frame length.

==========================  ===========================  ===================================
d                           Unread count at the join     Condition
==========================  ===========================  ===================================
-1 (link behind)            since - M, zero or below     none
0 to 4 (link ahead)         since + d x M                at most 132, and at most run
other                       .                            the link stays ADDING
==========================  ===========================  ===================================

The link must be in IMA SYNC with since above 0, and it must not be busy, which means that no
slot of it is inside the reader (section 4.4). A link can be busy only after it has left
ACTIVE, until its look-aheads and moves still in the reader are finished, and a join before
then would load counts that lose those slots. The read slot is (last slot + 1 - unread) modulo
146, which is the frame start's slot less d x M for a link ahead and the frame start's slot
plus M for a link behind. The condition on run is the PRESYNC condition. The slot of (F', 0)
must have been written since the link last entered frame PRESYNC, because only from there does
every position take exactly one slot. A d of 5 or more always exceeds 132 at M = 32.

The limit of 132 lies 4 slots below the STARVED threshold of 136. The members of a group run at
one cell rate, so the lead of a member ahead stays the join count. While the group waits at the
newest slot of a member behind, the unissued slots of the member ahead are that lead, plus one
for the WRITTEN event of the join cycle and one for the phase between the two links' cells. The
member's slots inside the reader are not counted (section 4.4), however many the move queue, the
move stages and a stalled cell bus hold. A member that joins with 132 unread slots therefore
stays below 136 while a healthy member is awaited, and 132 slots still cover 25 ms at every rate
of section 2.3.

A link behind starts with a count of zero or below. The group waits for it as for any member
with no unread slot, and the STARVED rule applies. ``LINK.unread`` reads 0 while the count is
not positive.

The state machine writes word L of the context table and then, in one cycle, sets the link
ACTIVE and loads the reader's counts. If any event of the link has arrived since the snapshot,
the apply cycle included, it repeats the join from a new snapshot. A refusal is made again from
a new snapshot in the same way when an event of the link has arrived since its snapshot.

A FRAME event sets the link's F at once, while since becomes 1 only with the WRITTEN event of
the frame start, which the event port sends some cycles later (section 3.7). A snapshot taken
between the two events is open, and no join, refusal or start is decided on it. The state
machine takes a new snapshot until it is closed. After 31 new snapshots of one link at one
boundary the last one decides, and an open one is a refusal, which only a frame start that is
never written can cause.

A group with no ACTIVE member is started by a scan that visits one link per cycle and latches a
start for a link in ADDING, in IMA SYNC and fresh, whose group is not active, while
``CONTROL.ENABLE`` is 1. The start uses d = 0 at the link's own latest frame start and sets the
group to (F, 0) and active. It therefore takes the link's latest frame start when the start task
runs, which is the first position-0 cell after the request unless the state machine is busy for
more than about one cell. A start is refused while the link is busy. The scan latches it again
at its next visit to the link, within 32 cycles, while the link is still fresh, and otherwise at
the link's next cell at position 0.

4.7 Failure, removal and link writes
------------------------------------

Failures are applied to all links in parallel, only in ACTIVE, with the priority DELINEATION,
FRAME, OVERFLOW, TAG, STARVED. A removal or register write in the same cycle acts on the state
after the failure. The group state machine does one task at a time, in the priority order empty
group (a scan over the 16 groups, one per cycle), boundary (flag set and no look-ahead of the
group between step B and its result), start, register access. The length of each task is listed
below in core cycles, from the idle cycle that takes it up to the next idle cycle.

=======================  =========================================================================
Task                     Cycles
=======================  =========================================================================
empty group              3
boundary                 4, and for each link of the group in ADDING 4 more when it stays ADDING
                         or 6 more and the wait for the context table when it joins
start                    6 and the wait for the context table, or 4 when refused
register access          2, with the response registered at the end (D = 3, section 4.11)
``LINK`` read            6 and the waits for a clean record and for the context table (D = 7
                         without them)
=======================  =========================================================================

A join or start that is repeated because an event of the link arrived adds 5 cycles and another
wait for the table. Each new snapshot of section 4.6, after an open snapshot or after a refusal
that an event of the link followed, adds 3 cycles, up to 31 of them for one link in one task.
The table serves the reader first (section 4.8).

At a boundary, or at once for a group with no ACTIVE member, a FAILED link goes to IDLE with
MEMBER 0 and its ``IRQ_STATUS`` bit set. An ACTIVE link that is leaving goes to IDLE with MEMBER
0 and no interrupt. When no ACTIVE member is left, ``GROUP.ACTIVE`` goes to 0. An empty group is
found within 16 cycles, and its removal follows as the next task.

An ACTIVE link that is leaving and whose idle ticks (section 4.4) have reached 2, which means no
WRITTEN event for 65,537 to 131,072 cycles, goes to IDLE with MEMBER 0 and no interrupt at once,
in any cycle and outside the tasks, because its group may be waiting for that link's next slot
and would then never reach its boundary. A link at the T1 payload rate writes a slot
every 23,744 cycles, and 47,488 cycles apart across a stuff cell, so a running link never leaves
this way. A group left with no ACTIVE member is then removed as an
empty group.

A ``LINK`` write is applied as listed below. MEMBER is always stored.

==================  ======================================================================
State               Write
==================  ======================================================================
IDLE                GROUP is taken. MEMBER 1 takes the link to ADDING and clears REASON.
ADDING              MEMBER 0 returns the link to IDLE.
ACTIVE, FAILED      MEMBER 0 marks the link as leaving at the next boundary. A later MEMBER 1
                    does not clear the mark.
==================  ======================================================================

REASON keeps its value in IDLE after a removal until the link is added again.

4.8 Context table
-----------------

The context table is a 64x64 SRAM. Its words are listed below. Bits 63:24 are written as zero
and are not read.

==============  ============  ===============================================================
Word            Bits          Content
==============  ============  ===============================================================
L (0 to 31)     23:16         next slot to read
                15:8          its F
                7:0           its k
32 + L          15:0          record in the ``LINK`` register layout (3:0 GROUP, 4 MEMBER,
                              9:8 STATE, 14:12 REASON)
==============  ============  ===============================================================

Word L is written at the join and by every look-ahead. The SRAM serves, in order of priority,
the initialisation, reader writes, reader reads and the group state machine. Reader reads fall in
even cycles and reader writes in odd ones. The SRAM output (5.2 ns at the slow corner) goes into
a register before any logic. A write to the word read in the cycle before replaces the stale
word from a bypass register. This covers look-ahead n + 1 of the same link, which reads one
cycle before look-ahead n writes back.

The SRAM is not cleared by reset. After every core reset the top writes all 64 words with zero,
one per cycle, before the reader and the state machine start. ``STATUS.INIT_DONE`` and
``core_ready`` rise when the last word is written. A record change sets a dirty bit, and a
background writer copies the record into word 32 + L.

4.9 Output buffer and cell bus
------------------------------

The output buffer is a 512x64 SRAM used as a ring of 511 words, which holds 73 cells. A cell's 7
words are reserved when the move is taken in cycle 10, and the buffer has room while at most 504
words are reserved. Reserved words are freed one at a time as they are read. Writes use the odd
cycles and reads for the cell bus the even ones.

A read is issued only when the skid registers can take every word in flight. The SRAM output
(6.4 ns) goes into a register, then into a skid FIFO of 2 entries, then into the cell bus
registers. ``cell_valid`` is held until the word is transferred and is then low for one cycle,
so ``cell_ready`` is used only as the hold term of the ``cell_valid`` register. The transfer is
registered before any other use, and ``CELLS`` counts the transfers of word 0.

``cell_valid``, ``cell_first`` and ``core_ready`` take the reset synchroniser's output as an
asynchronous reset, so ``cell_valid`` falls at the assertion of ``core_rst_n``.

4.10 Core registers
-------------------

The core registers (0x100 to 0x1FF) are held in ``u_group_fsm``. The top routes the partition
window of the register map to the ``cfg_`` bus of partition p with ``cfg_addr`` = {0,
``haddr[8:2]``}, and answers every other core address with zero. A ``LINK`` read waits until
the link's record is clean, reads word 32 + L and adds the unread field, which is 0 unless the
link is ACTIVE and is clamped to 0 to 255. A bit of ``IRQ_STATUS`` set by a removal in the cycle
of a write that clears it stays set.

A partition access takes 6 core cycles from the core request to the response. The top raises
``cfg_valid`` in the cycle after the request, the partition answers 3 cycles after that, and the
top registers ``cfg_ready`` and then the read data. ``cfg_valid`` falls 2 cycles after
``cfg_ready``.

4.11 Configuration crossing
---------------------------

All configuration is held in the core (the core registers and the partition registers) and is
read back from there. The fabric side holds only ID and BRIDGE. ``u_ahb_regs`` answers ID and
BRIDGE with no wait state, refuses a transfer with ``hsize`` other than 0b010 or ``haddr[1:0]``
not zero with a two-cycle ERROR, reads other addresses below 0x100 as zero, and hands every
address from 0x100 up to ``u_config_cdc``, holding ``hreadyout`` low until the crossing answers.

An access to a core register crosses with a four-phase request and acknowledge. The fabric's
held address and write-data registers have no reset and are loaded only while the handshake is
idle, one cycle before the request rises. The core's held read-data and interrupt registers have
no reset either and are loaded only in the cycle in which the acknowledge rises, so they are
steady while it is high. The core side copies the held address and write data into its own
registers in the cycle in which it accepts a request, and it raises the acknowledge only while
it still sees the request high. Three ``imarx_sync`` instances carry the only synchronised bits:
the request into ``core_clk``, and the acknowledge and ``core_ready`` into ``hclk``.

The steps of an access with an idle handshake are listed below, with Th = 20 ns, Tc = 11.625 ns
and a core response D core cycles after the core request (D of 1 or more).

======================  =======  ================================================================
Edge                    Side     Action
======================  =======  ================================================================
E0                      fabric   address phase sampled, ``hreadyout`` 0
E1                      fabric   held registers loaded with ``hwdata``
E2                      fabric   request 1
E2 + up to 3 Tc         core     request seen after two stages, accepted and copied, core
                                 request pulse
+ D Tc                  core     core response
+ 1 Tc                  core     held read data and interrupt state loaded, acknowledge 1
+ up to 3 Th            fabric   acknowledge seen, ``hreadyout`` 1 with ``hrdata``, ``irq``
                                 updated, request 0
+ up to 3 Tc            core     request seen low, acknowledge 0
+ up to 3 Th            fabric   acknowledge seen low, handshake idle
======================  =======  ================================================================

A status poll takes the same steps, with the acknowledge raised in the accept cycle and no core
request. The fabric polls after 15 idle ``hclk`` cycles with no access waiting and the core
ready. The resulting figures are listed below.

==============================================  ==================================================
Quantity                                        Value
==============================================  ==================================================
data phase of a core access, D = 1              7 to 8 ``hclk`` cycles
data phase, larger D                            about 19 + 0.58 x (D - 1) ``hclk`` cycles at most
extra wait behind a poll already started        up to 10.5 ``hclk`` cycles (7 Th + 6 Tc)
D of a partition register                       6
D of a core register, state machine idle        3, a ``LINK`` read 7
data phase of a core-register access,           9 to 10 ``hclk`` cycles, a ``LINK`` read 11 to 12
handshake and state machine idle
the same behind a status poll                   up to 18 ``hclk`` cycles, a ``LINK`` read 20
longest wait behind the state machine's tasks   about 256 core cycles (149 ``hclk`` cycles), the
                                                waits for the context table and the repeated
                                                snapshots and joins (estimate)
change of the core's interrupt state to         28.5 ``hclk`` cycles at most (25 Th + 6 Tc), bus
``irq``                                         idle
fall of ``core_ready`` to ERROR at the fabric   3 ``hclk`` cycles
rise of ``hresetn`` to the first core request   3 ``hclk`` cycles
==============================================  ==================================================

The D of the core registers and the data phases were measured in an Icarus simulation of the top
with no link traffic, which read and wrote every kind of core register at gaps of 0 to 39
``hclk`` cycles, 80 accesses of each kind. A partition register gave a data phase of 11 cycles
in the same run, and an unused address (D = 1) one of 8.

A core-register access is the state machine's last task (section 4.7), so it waits for the task
in progress and for every task of higher priority that is ready when that one ends. A group has
one boundary a frame, and a link in ADDING starts or joins only once, so the longest burst is a
boundary in each of the 16 groups with all 32 links joining, 16 x 4 + 32 x 6 = 256 core cycles
or 2.98 us, before the access's own D. This is an estimate from the task lengths. The waits for
the context table come on top, and so do 5 cycles for every join or start repeated after an
event of its link and 3 cycles for every new snapshot of section 4.6. The reader takes the table
first and can hold it in every cycle while it works off a backlog, so these waits depend on the
load and not on the state machine. In steady traffic at line rates, the 32 links write about one
slot every 560 cycles together, and a slot lets its group advance by one position at most, which
is 32 look-aheads and about 70 cycles of the table (an estimate). In the twelve runs of the
design bench on the RTL of commit a04016f, counted by a monitor that is not part of the bench,
the longest ``LINK`` read had D = 205, of which 198 cycles were spent behind one boundary at
which 31 links joined group 7, three of them twice (``groups``, seed 11), and a data phase of
127 ``hclk`` cycles. The longest wait for the table was 86 cycles, in a ``LINK`` read
(``links``, partition 0 at one octet a cycle).

The core's reset state crosses into ``hclk`` as ``core_ready``. It falls at the assertion of
the core reset and rises when the context table has been written. While the fabric sees
``core_ready`` at 0, core accesses get ERROR, a request in progress is abandoned with ERROR, and
the fabric waits for the synchronised acknowledge to be low before its next request. A response
that arrives while the fabric sees ``core_ready`` at 0 is answered with ERROR, even when the core
applied the write, which the reset then clears. After its own reset, the core side accepts a
request only once it has seen the synchronised request low. The acknowledge synchroniser resets
to 1, and no request starts until both synchronisers hold valid values, two cycles after
``hresetn`` rises. A transfer in the first cycle after ``hresetn`` rises is accepted and its
core access waits those two cycles. ``BRIDGE.CORE_READY`` reads 0 in them.

The acknowledge carries the core's interrupt state, which is 1 when any bit of ``IRQ_STATUS`` is
set with the same bit of ``IRQ_ENABLE``, so ``irq`` follows the core within 40 ``hclk`` cycles
while the bus is idle.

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
read data                      to fabric      held, no reset, loaded as the acknowledge rises
=============================  =============  =================================================

Every path between the domains is bounded by a datapath-only maximum delay of 11.625 ns, one
period of the faster clock, and has no hold check. A held register is read no earlier than two
synchroniser stages after its request or acknowledge, which is two destination cycles, so the
bound leaves at least one cycle of margin.

Both clocks enter on the north edge. Each partition's clock pin has a branch of its own from
the ``core_clk`` port's buffer: ``sg13g2_buf_16`` at most 450 um apart along the north strip,
the rows between P0 and the SRAMs, and for ``u_partition3`` the strip and the P2/P3 channel
(section 8.3). The branches are padded, and the root of the top's register tree delayed, until
each partition's registers, at their mean arrival from the pin measured on the routed
partition, meet the mean of the top's registers at the slow corner; each branch takes the
number of buffers that leaves the smaller offset at the worse of the slow and fast corners,
since a buffer adds about half as much at the fast corner (release 1.1 was built with the
slow corner alone). That mean is measured with
no driving cell on the partition's clock pin, since the top counts its branch buffer's delay
into the pin itself, and with the capacitance that sign-off reads at each corner. The branches
are built of buffers with short wires like the rest of the tree, so the balance holds at the
fast corner (record 25 of the route records: within 0.06 ns at the slow and 0.09 ns at the fast
corner after the tree).

Each tree has leaves of eight sinks at most, the kit's fanout limit, buffers about every
100 um and ``sg13g2_buf_16`` at its root. Clock nets above the leaf buffers are routed on
Metal4 and Metal5. The partition's clock pin stands on Metal5 on its east edge, halfway
between two reserved tracks, and the top's clock ports on Metal4, each with a buffer of its
own beside the pin. An SRAM is clocked no later than the earliest of its capture registers
(section 7.3). In the partition the tree builder's chain of balancing buffers in front of each
SRAM is removed, which clocks the SRAMs 0.13 to 0.66 ns ahead of their capture registers. In the
top each SRAM's clock pin is moved onto the branch of its first capture register and then up
the tree, one level at a time, until it is clocked no later than the earliest capture
register with 30 ps to spare. The tree builder's obstruction-aware mode is off in the top,
since it moved most leaf buffers out of T, up to 800 um from their registers.

The tree builder can hang a lone register straight on a branch net, far from the branch's
buffer. In the partition every such register more than 100 um from the branch's buffer gets a
leaf buffer of its own beside it, so that its clock pin keeps the slew of the other leaves (six
registers, up to 891 um away, in record 47 of the route records).

5.2 Resets
----------

``core_rst_n`` is asserted asynchronously into ``u_core_reset_sync``, which releases it after two
``core_clk`` edges and is bypassed by ``test_mode``. Its output passes a two-stage register
pipeline in the top, which the synchroniser's output clears asynchronously. The pipeline output
drives the ``core_rst_n`` pin of every partition, and each partition registers it once more
before it uses it as a synchronous reset (section 3.10). The top's own core logic takes one more
register stage of its own, so that all core logic leaves reset in the same cycle.
``cell_valid``, ``cell_first`` and ``core_ready`` take the synchroniser's output directly as an
asynchronous reset.

The release is listed below, with the edges counted from the first ``core_clk`` edge after
``core_rst_n`` rises.

=====  =====================================================================================
Edge   Release
=====  =====================================================================================
1, 2   synchroniser, output high after edge 2
3, 4   the two pipeline stages, partition ``core_rst_n`` pins high after edge 4
5      partition reset registers and the top's last stage
6      first edge at which every core register leaves its reset value
=====  =====================================================================================

At assertion the synchroniser's output, the pipeline and the top's last stage fall at once, so
``cell_valid`` and ``core_ready`` fall at once and the top's core registers reset at the next
edge. The partitions' registers reset at the second edge.

The link ports go from the top's pins straight to the partitions' port registers, which are the
first stage of the link path (section 3.1). No top register stands in the way.

``hresetn`` is the asynchronous reset of every fabric register. The system releases it
synchronously to ``hclk``, as AMBA requires, so it has no release synchroniser and is timed with
the AHB input budget.

A register that must be reset is never placed behind a clock gate that can be closed during reset,
because it would miss its synchronous reset. The effect of each reset at the ports is given in the
interface datasheet (Resets). The minimum lengths and their reasons are listed below.

===============  ==============  ==================================================================
Reset            Minimum         Reason
===============  ==============  ==================================================================
``core_rst_n``   8 ``core_clk``  The fabric needs up to 3 ``hclk`` cycles to see ``core_ready``
                 cycles          fall and drop its request, and the core side then needs 2
                                 ``core_clk`` cycles to see the request low. The core side must
                                 stay in reset for longer than these 3 ``hclk`` + 2 ``core_clk``
                                 (83 ns). Otherwise it can apply, after the reset, a write that
                                 the fabric launched just before it saw the reset and has
                                 answered with ERROR. 8 cycles and the release above
                                 keep the core side in reset for about 128 ns. The synchronous
                                 resets need 2 edges only.
``hresetn``      4 ``hclk``      The fabric's request falls at assertion. The core sees it low
                 cycles          within 2 ``core_clk`` cycles and lowers any acknowledge in the
                                 next, which is 35 ns. The fabric's acknowledge synchroniser is
                                 held at 1 by the reset, so the fabric does not start a request
                                 before the real acknowledge is low. 4 cycles (80 ns) cover the
                                 35 ns twice over. The held address and data stay unchanged
                                 throughout, because they have no reset and are not loaded
                                 while the reset holds the handshake.
===============  ==============  ==================================================================

Both clocks must run during a reset.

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

Synthesis maps every flop to ``sg13g2_dfrbpq_1`` or ``_2``, and the floorplan stage swaps each
for an ``sg13g2_sdfrbpq_1`` of the same name. Placement stitches the chains by location, along
a Hilbert curve with short runs reversed, and no chain mixes the two domains. A partition has
four chains of 1,356 or 1,357 flops. The top has four core chains and one fabric chain, which
are stitched only in the top flow. In the RTL the scan outputs are tied low. The numbering of
the chains at the top's ports is given in the interface datasheet (Scan chains).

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
| core reset during a cell on the bus  | ``cell_valid`` falls at the assertion and the cell is      |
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

The link ports end at the partitions' port registers (section 5.2). Of the 6.68 ns left inside,
the partition keeps 4.275 ns (section 7.2), so the top has about 2.4 ns for the wire from its pin
to the partition's pin. In ``func`` the scan ports have a budget of 1.0 ns, and in ``shift``
10 ns on each side, a quarter of the 40 ns cycle.

7.2 Partition ports
-------------------

Every partition port is registered on both sides, so a path between the top and a partition is
one cycle from register to register, 11.625 - 0.35 = 11.275 ns. The top keeps 7.0 ns for its
clock-to-output, up to 2.6 mm of buffered wire to ``u_partition3`` and its setup, and the
partition keeps 4.275 ns on each side. Every partition input and output therefore has a budget of
7.0 ns (minimum 0), scan ports included in ``func``. ``core_rst_n`` fans out to every reset
register of the partition through its port register, and its budget is 5.0 ns. In ``shift`` the
functional budgets stay, and the scan ports have 20 ns on each side.

7.3 SRAM capture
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

The SRAM's clock must therefore arrive no later than the capture register's. On the synthesised
partition (slow corner, ideal clocks, no wires, an estimate) the macro's output arrives at the
capture register at 9.44 ns, with a setup slack of 1.63 ns, and the placed partition with scan
has a worst slack of 1.47 ns, also an estimate (section 8.5). The SRAM's hold time of 0.99 ns at the slow corner leaves the bank
inputs 0.61 ns and the output buffer's inputs 0.82 ns short of hold before repair, so placement
must repair hold on every SRAM input. The output buffer
(6.4 ns, 6.72 ns derated) and the context table (5.2 ns, 5.46 ns derated) leave 4.6 ns and 5.8 ns
before setup, and are read into a register before any logic too.

8. Floorplan
============

8.1 Cell area
-------------

The plan sized the partition for 393,100 um2 of standard cells, about 24.6 um2 for each of
16,000 planned cells, which gave a partition of about 1.70 x 1.65 mm and a top of about 5.46 x
3.38 mm. The synthesised netlist needs more. Its standard cells take 395,623 um2 before scan, and
the sizing adds 15 um2 for the scan version of each of its 5,503 sequential cells (5,426 flops
and 77 clock gates) and then 5.3% for placement repair and the port buffers, the growth measured
at placement in record 36 (503,302 um2 placed against 478,168 um2 of netlist and scan cells):

    C = (395,623 + 15 x 5,503) x 1.053 = 503,511 um2

This is 28% above the plan, so the partition and the top's outline are taller than planned. The
clock tree and hold repair come after placement and are not counted, as the definition of
utilisation in section 8.2 counts cells at placement.

8.2 Partition
-------------

The four banks stand in a 2 x 2 array, flush with the partition's north and south edges. The upper
two are in R0 with their pins down and the lower two in MX with their pins up, facing a central
horizontal band of logic. The link engines sit at the band's west end, the queue writer in its
middle and the bank ports under each macro's pin row. A column on the west side carries the 72
link wires from its south end up to the band on Metal2 and Metal4 and holds no cells. A column
on the east side holds the read and configuration port registers and runs up to the interface
pins. A halo of 10.08 um separates each macro from the cells that it faces. The partition's width
is made up as listed below.

==============================================  ==============
Part                                            um
==============================================  ==============
west column                                     40.32
bank macro                                      784.48
space between the banks of a row (two halos)    20.16
bank macro                                      784.48
halo                                            10.08
east column                                     71.68
partition width W                               1,711.20
==============================================  ==============

The west column holds the 72 link wires at 2.5 wires per um, the track supply that the band's
Metal2 adjustment leaves, which is 28.8 um plus the part of the routing cell that overlaps the
bank. A column of 30.24 um sent the excess over the southern banks. The width is chosen so that
``u_partition2`` and ``u_partition3`` stand 24 strap pitches apart (1,751.04 um) with a channel
of 39.84 um between them (section 9).

The height H is twice the macro height of 626.70 um plus the band, and it is a multiple of
15.12 um, the least common multiple of the 1.68 um reserved-track pattern and the 3.78 um row. The
banks then stand flush with both edges of the core, and the reserved tracks align in R0 and MX.
The band is sized for 52% utilisation. Utilisation is the standard-cell area after scan insertion
and placement repair over the area that can hold cells, which is the core (the partition less the
west column, 1,670.88 um wide) less two strips of banks with their halos. Each strip is 1,599.20 um
wide (two banks, the space between them and the east halo) and 636.78 um high (a bank and its
halo on the band side). For the cell area C of section 8.1 the height is

    H = (C / 0.52 + 2 x 1,599.20 x 636.78) / 1,670.88 = 1,798.43 um, rounded to 1,799.28 um

which is 119 x 15.12 um, with a band of 545.88 um. The partition is therefore 1,711.20 x
1,799.28 um, the outline at RTL freeze. The rows that can hold cells cover 962,434 um2. After
placement with scan the cells fill 52.2% of them (502,279 um2, ``make check-floorplan``, an
estimate without parasitics); the clock tree and hold repair add to that on the final layout.

The interface has 132 nets, and the partition's pins are placed at two of its corners as listed
below. Positions are measured along the edge from the corner named.

==========================  ======  =============================================  ===================
Pins                        Count   Edge                                           Layer
==========================  ======  =============================================  ===================
links 0 to 3                36      south, within the west column                  Metal2, every track
links 4 to 7                36      west, 2 to 30 um from the south corner         Metal3, every track
``rd_data``                 64      north, over the east column                    Metal2, every track
all other ports             68      east, 2 to 70 um from the north corner         Metal3, every track
==========================  ======  =============================================  ===================

The links are split between two edges because the 144 link wires of ``u_partition0`` and
``u_partition1`` met at the west mouth of the channel between them, which holds about 130
horizontal tracks, and the trial route of the top overflowed there. Links 4 to 7 now enter the
top straight from the die's west edge, and 72 wires pass the mouth. The read data is on the north
edge because ``u_partition3`` (MY) faced all 132 interface pins to the P2/P3 channel. It now runs
68 of them up the channel and opens the read data onto the strip.

8.3 Top
-------

The top's outline is an L with its northeast quarter notched. Partitions stand 40.32 um inside
every edge, and facing blocks stand at most 40 um apart. Every margin carries partition pins.
The west and south margins take the links, the north margin takes the read data of
``u_partition0``, and the east margin takes links 4 to 7 of ``u_partition3`` down to the south
edge. Margins of 20.16 um on the north and east edges overflowed at those two corners in the
trial route. The outline is made up as listed below, for the partition of section 8.2.

+----------------------------------------------------------------+------------+
| Part                                                           | um         |
+================================================================+============+
| width: margin, P1, lower column of T, P2, channel, P3, margin  | 5,512.80   |
| (40.32 + W + 258.72 + W + 39.84 + W + 40.32)                   |            |
+----------------------------------------------------------------+------------+
| height: margin, P1, channel, P0, margin (40.32 + H + 38.64 + H | 3,717.84   |
| + 40.32)                                                       |            |
+----------------------------------------------------------------+------------+
| notch width, east of the 898.80 um upper part of T             | 2,823.84   |
+----------------------------------------------------------------+------------+
| notch height, north of the 80.64 um strip                      | 1,797.60   |
+----------------------------------------------------------------+------------+

The notch starts at (2,688.96, 1,920.24) and is 24.8% of the bounding box. The bounding box,
which sign-off counts as ``die_area_um2``, is 20,495,708 um2, and the L itself covers
15,419,574 um2. The outline is about 5.51 x 3.72 mm, against the plan's 5.46 x 3.38 mm, because H
grew with the cell area and the margins are 40.32 um rather than 20 um. The vertical margins and
the P0/P1 channel are multiples of 1.68 um, so the reserved tracks stay aligned (section 8.4).
The x origins of the partitions differ by whole strap pitches of 72.96 um (section 9). P1 and P2
stand 27 pitches (1,969.92 um) apart, the fewest that leave at least 200 um between them, which
sets the lower column of T to 258.72 um, and P2 and P3 stand 24 pitches apart. The partitions
are placed as listed below, with origins in um from the die's southwest corner.

================  ======================  ===========
Instance          Origin                  Orientation
================  ======================  ===========
``u_partition0``  (40.32, 1,878.24)       R0
``u_partition1``  (40.32, 40.32)          MX
``u_partition2``  (2,010.24, 40.32)       MY
``u_partition3``  (3,761.28, 40.32)       MY
================  ======================  ===========

The partition pins of section 8.2 then face the parts of the top listed below.

================  ================  ================  ================  ============================
Instance          Links 0 to 3      Links 4 to 7      ``rd_data``       Other ports
================  ================  ================  ================  ============================
``u_partition0``  P0/P1 channel     west margin       north margin      upper part of T, north end
``u_partition1``  P0/P1 channel     west margin       south margin      lower column of T, south end
``u_partition2``  south margin      P2/P3 channel     upper part of T   lower column of T, north end
``u_partition3``  south margin      east margin       strip             top of the P2/P3 channel
================  ================  ================  ================  ============================

The top region T has three parts.

- The lower column, 258.72 um wide between ``u_partition1`` and ``u_partition2``, holds the port
  registers and repeaters of both interfaces. It is the top's own placement region and not a
  channel, so that no channel carries two partitions' interfaces.
- The upper part, from x = 1,790.16 to 2,688.96 um and from the top of ``u_partition1`` up to the
  north edge, holds the output buffer next to the cell bus pins, the context table at the north
  end, and the reader, the group state machine and the AHB logic between them. The output buffer
  stands in R0 (pins down) at (1,800.24, 1,980.72). The context table stands in R0 (pins down) at
  (1,894.40, 3,613.16), flush with the north edge of ``u_partition0`` and one halo of 10.08 um
  from the notch, which leaves 142.88 um beside ``u_partition0`` for its interface. A zone of
  60.48 um below the output buffer holds the capture registers and the cell bus stage.
- The strip, 80.64 um high from the top of ``u_partition3`` to the notch, carries
  ``u_partition3``'s interface and clock west to the upper part.

The context table stands at the north end because the top's logic does not fit between two
SRAMs set close together. It needs about 1 mm2 at the placement density, and a band of 121 um
between the output buffer and the table held about 0.1 mm2. Most of the logic was then placed
north of the table, and 431 nets crossed the table's row.

The width of the upper part is set by the nets that pass the output buffer. The buffer is 784.44
um wide and blocks Metal1 to Metal4, so the nets between the reader and the interfaces of
``u_partition1`` to ``u_partition3`` run beside it on Metal2 and Metal4 or over it on TopMetal1.
With the reader of section 4.3, 347 nets had pins on both sides of the buffer at a width of
850.32 um, and the trial global route after placement ended with an overflow of 1,053. At 898.80
um, 259 nets had, and the same trial ended with no overflow (record 48 of the route records).
The trial then took the placer's layer adjustments, and the route after the tree still overflowed
251 times, so the trial now takes the router's. The output buffer's pins face down, towards the
read-data multiplexers beside the interfaces of ``u_partition1`` to ``u_partition3`` and the
cell bus stage, so that neither data path crosses its row. The route after the tree then ended
with no overflow after 22 iterations (record 48).

The channels are P0/P1 (38.64 um), P2/P3 (39.84 um) and P0 to T (38.64 um). Partitions keep a
halo of 1.92 um above and below and 2.40 um beside them, because the channels and margins hold
the top's repeaters; beside them the halo keeps 1.8 um of p-well between the top's n-wells and
the partitions' (the kit's rule NW.b1). The top's pins are
placed as listed below.

==========================================  ==================================================
Ports                                       Side and layer
==========================================  ==================================================
links 4 to 7 and 12 to 15                   west edge, straight across from the partition
                                            pins, every Metal3 track
links 0 to 3 and 8 to 11                    west edge, one row centred on the P0/P1 channel,
                                            every Metal3 track, P1's links below P0's in the
                                            order of the partition pins
links 16 to 31                              south edge, a row of 72 pins centred under the
                                            south-east corner of each of P2 and P3,
                                            alternate Metal2 and Metal4 tracks, ordered as
                                            the partition's south-edge pins by x and then
                                            its east-edge pins by y
cell bus                                    west edge of the notch, every other Metal3 track
AHB-Lite, ``irq``, resets, scan             west edge of the notch, every other Metal3 track,
                                            one row centred at y = 3,400 um, beside the AHB
                                            logic and below the context table
``core_clk``, ``hclk``                      north edge, above the upper part of T, a Metal4
                                            pin each, 19.2 um apart
==========================================  ==================================================

The requirements put the AHB-Lite, reset, interrupt and scan ports on the north edge, and only
the clocks stand there. With those ports above the context table, their wires crossed it, and the
first detailed route of the top left about 110 violations there (record 26 of the route records).
With them above the gap between ``u_partition0`` and the table, then 94.40 um wide, the top's global route
after the clock tree ended with an overflow of 1,528 after 50 extra iterations, at the north-east
corner of ``u_partition0``, where its interface comes down the same gap (record 46). They
therefore stand on the notch's west edge. ``scripts/pin_sides.tcl`` holds every top port to the
side given above. Signal wires keep
off Metal4 over both SRAMs, between whose supply pins that route had pushed them, and the ties
of an SRAM's tied pins stand beside those pins.

Every pin is 0.20 um wide and 0.72 um deep. Each top link pin drives the partition pin of the
same link directly. The link pins follow the order of the partition pins, so their wires do not
cross.

8.4 Reserved Metal5 tracks
--------------------------

Metal5 runs horizontally at a pitch of 0.42 um. Every fourth track, counted on the top's grid, is
kept free of block shapes (signal, supply and pin) at both levels, which is a pattern of 1.68 um
with the reserved tracks at y = 0.84 + 1.68 n um from the top's origin. A reserved track is free
when no block shape overlaps its minimum-width wire (0.10 um either side of the centre line), and
the block's shapes keep the 0.21 um spacing to it. Partition heights and every partition's y
origin are multiples of 1.68 um, so the pattern is the same in R0, MX and MY. A partition carries
1,116 reserved tracks as routing obstructions 0.20 um wide.

Cell rows repeat every 3.78 um, which is 2 x 1.68 + 0.42 um. Each rail therefore steps 0.42 um
against the pattern, and every fourth rail lies on a reserved track. A stack from such a rail
straight to TopMetal1 would put its Metal5 pad (0.62 um) on the track. The rails instead join
Metal4 stripes under every TopMetal1 strap through Via1 to Via3, and the Via4 and TopVia1 cuts
stand on the Metal4 stripe in the gaps between reserved tracks, with the centre of the Metal5
pad 0.62 to 1.06 um above a reserved track's centre line. Metal5 supply stripes are 0.96 um wide
and centred midway between two reserved tracks, 0.36 um from each, which is more than the 0.24 um
of spacing and half-width together.

8.5 Placement
-------------

Both levels are placed at the slow corner with ideal clocks. The top is placed against timing
views of the partition that take ``core_clk`` as ideal and carry no clock tree path arcs.
OpenROAD's ``write_timing_model`` adds ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
from the unbuilt tree even for an ideal clock, and the top subtracts them from every partition
input's required time, so the abstract step removes them. A view with the partition's insertion
delay needs the partition's clock tree.

The placed figures are listed below. They come from placement parasitics, a trial global route
and ideal clocks, so they are estimates.

===================  ========  ========  ====================  ======================
Level                WNS (ns)  TNS (ns)  Trial route overflow  Hold
===================  ========  ========  ====================  ======================
``imarx_partition``  +1.47     0.00      0                     not repaired
``imarx``            +0.65     0.00      0                     -0.61 ns, not repaired
===================  ========  ========  ====================  ======================

The top's worst path runs from the reader's window counter into a link's unread count, and its
worst partition input had 4.91 ns of slack before the reader's in-order finish was added.

Every switching port of both levels has a buffer of its own, inserted at placement. The
routed partition and the top's clock tree are described in the run records (Clock tree,
routing and ECO runs).

8.6 Spare cells
---------------

Both levels carry groups of spare cells for later changes in metal only. Each group holds the
twelve cells listed below, which make the usual small fix: a missing inversion or gate, a
select, a term of an AND-OR or OR-AND, a parity bit, a buffer for a long wire, two flops and a
gated clock. The simple gates are of drive 2 and the buffer of drive 4, because a spare gate
often drives a wire that was routed for another cell. The flops and the clock gate are the ones
that the design uses, so that a new register gets the same timing and test behaviour as the
others.

======================  ======  ====================================================
Cell                    Count   Use
======================  ======  ====================================================
``sg13g2_nand2_2``      1       NAND, or AND and OR with the inverters
``sg13g2_nor2_2``       1       NOR
``sg13g2_inv_2``        2       inversion, polarity of an enable
``sg13g2_mux2_1``       1       2:1 select, a hold or load term in front of a flop
``sg13g2_a21oi_1``      1       AND-OR-invert
``sg13g2_o21ai_1``      1       OR-AND-invert
``sg13g2_xor2_1``       1       parity, compare, toggle
``sg13g2_buf_4``        1       repeater or a stronger driver
``sg13g2_sdfrbpq_1``    2       scan flop with asynchronous reset
``sg13g2_slgcp_1``      1       clock gate with test enable
======================  ======  ====================================================

Every input of a group is tied low through ``sg13g2_tielo`` cells of at most 8 loads, the kit's
fanout limit, so a group has four tie cells. Outputs are left open. The flops' ``CLK`` and
``RESET_B`` are tied with the rest, so each flop holds 0, is on no clock tree and is on no scan
chain. Cells are named ``spare_gNN_NAME`` (for example ``spare_g07_xor2``, ``spare_g07_tie2``) and
their tie nets ``spare_gNN_tieK_net``.

The groups are placed at detailed placement, after placement repair and before the clock tree,
and are FIXED from then on, so that no later step moves them. Their sites lie on a staggered
lattice whose Manhattan diamonds of radius 160 um tile the core: rows 160 um apart, sites
320 um apart in a row and every other row shifted by 160 um. A site is used when its diamond
holds a standard cell and moves to the nearest one, so that every group stands in the rows
where the logic stands. The points that the groups must reach are the standard cells, the
level's ports and, at the top, the partitions' pins, beside which later steps put boundary
diodes and clock buffers. A point that is more than 170 um from every site gets a site of its
own. After legalisation a point more than 195 um from every complete group gets another group,
and the stage stops if one is left over 200 um. At the top, the clock tree stage adds groups
in the same way after the tree is built, for the register root's delay buffers, which run
along the north margin past the context table where no cell stood at placement; these groups
are on no tree either. At both levels the global route stage adds groups in the same way after
its repair, for repeaters that the repair placed beyond every group's reach. The distance from a cell to a
group is taken to the far corner of the box of the group's cells. The pitch of 160 um leaves
30 um of the 200 um bound for a group's own box (about 25 x 15 um laid out, up to 80 um wide
and high together after legalisation) and 5 um for cells that later steps move. Cells in the
40 um channels and margins are held to the same bound; groups stand there too where cells
stand.

The groups' count and distances are reported by the floorplan measures (section 11.6). Record
42 gives the figures of the release.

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

The strap pitch of 72.96 um is 152 Metal-track pitches of 0.48 um and 32 sites of 2.28 um. The
rails join the Metal4 stripes, every Via4 and TopVia1 cut lies inside a Metal5 stripe (section
8.4), and the banks' VDD! and VDDARRAY! pins both connect to VDD. With 23 VDD straps and 22 VSS
straps on a width of 1,711.20 um, the straps are symmetric about the partition's vertical centre
line (53.04 + 22 x 72.96 = W - 53.04). The partitions are placed on the strap pitch, so the top's
TopMetal1 straps run through on the same tracks in every orientation. The top has 75 VDD straps
from x = 20.40 um and 75 VSS straps from x = 56.88 um at the same pitch, which are the top's
supply pins for the chip's TopMetal2. Each top strap stops short of a partition's strap pin and
is bridged over it on the same track. The top's TopMetal1 routing tracks stand at 3.28 um from
1.64 um, the technology LEF's pitch, since the kit's 2.28 um is under the layer's width and
spacing.

Partitions route signals on Metal1 to Metal5. The top routes up to TopMetal1 and has no TopMetal2
shapes, so the kit's TopMetal2 spacing rule for wide parallel lines does not arise.

Static IR drop is computed at typ_1p20V_25C with the activity of the sustained workload. The
limit is shared between the levels, because their drops add. The shares are listed below, each
for VDD and VSS alike. The figures of each sign-off run are given in the README's targets table.

===============  ===========  ===========
Level            Share        mV at 1.2 V
===============  ===========  ===========
partition        2.0%         24
top              1.0%         12
total            3.0%         36
===============  ===========  ===========

Both levels hold ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells (``place_decap`` in
``flow/lib/route.tcl``), placed after global routing and antenna repair, before detailed
routing, so that the router sees their Metal1. In each free run of sites in a row, 40 sites at
its west end and 4 at its east end stay for plain fill, and decap cells fill at most half of the
run between them, so runs under 48 sites get none. The plain block takes the buffers, diodes and
moved cells of the later stages, which remove plain fill only: with decap over the middle half
of every run, the trunk stage found no place for a moved ``sg13g2_buf_16`` (25 sites). No decap
touches another cell, and the decap cells are FIXED. With decap cells placed after detailed
routing into every free site of record 41's partition, sign-off's DRC with the kit's extra
rules found no marker (``runs/decap_fill.rst``), so the rule that had kept them out (M1.b
beside some cells) was not seen on this design. The counts and areas of record 42 are given in
the README.

10. Routing and manufacturability
=================================

The product's rules are applied by script from the kit's data, at both levels.

- Clock nets above the leaf buffers route on Metal4 and Metal5 only.
- Every cell with five or more signal pins, scan flops included, has one site of padding on each
  side at every legalisation.
- Every fourth Metal5 track stays free of block shapes (section 8.4).

All three counts must be zero on the routed databases. The floorplan check (``make
check-floorplan``, run in CI) already reports padding violations and shapes on reserved tracks in
the placed partition, and both are zero.

Antenna violations are repaired at both levels with ``sg13g2_antennanp`` diodes, after global
routing and again after each later route. The top's own check cannot see how a net that crosses
a partition's edge is joined inside the partition, so before global routing the top's clock tree
stage puts a diode beside each top gate that a partition output drives and beside each partition
input pin, the clock pins left out (``flow/imarx/boundary_diodes.tcl``, record 36).

The partition protects the gates on its own input nets in a step of its own
(``flow/imarx_partition/input_protection.tcl``), because the top's wire reaches them only
through the partition's pin, and the kit's deck credits a driver that only a higher metal
joins. The step runs at the end of the ECO, after its hold repair, which puts delay buffers
next to the input pins, and again after the trunk stage's repair. Every gate on an input
port's net gets an ``sg13g2_antennanp`` on that same net unless one stands within its near
distance, the length of minimum-width wire (0.20 um) that alone would bring the gate to the
deck's ratio of 200, less a quarter for detours: 200 times the gate area over 0.25 um, so
87.4 um for ``sg13g2_dlygate4sd3_1`` and 170.6 um for ``sg13g2_buf_2``. A new diode goes to
the nearest free run of sites and is legalised alone. Where the rows beside the pins are full
the legaliser can take it farther than the near distance; it still stands on the gate's own
net, and the step counts such gates. In the trunk stage any diode on the net counts, so that
the stage routes new diodes only for a gate that its own repair put there. The stage log gives
a table of each input, the gates its net reaches and the diode of each with its distance. The
step places diodes only and does not look for layer jumps.

The manufacturability report (``scripts/manufacturability.tcl``) gives the three counts of a
routed database with the definitions below. It fails on a count above zero and on any count it
cannot compute, for example when the database holds no trunk net or a trunk net without a
detailed route. Its self-test (``scripts/manufacturability_selftest.tcl``) edits a database in
memory in 15 ways and checks that each count moves by the expected amount.

- Trunk net. The clock network is traced from ``core_clk``, and at the top also from ``hclk``,
  through buffers, inverters and clock gates. A trunk net is a net of this network none of whose
  loads is a flop, latch, clock gate or macro clock pin. SRAMs and partitions are macros. A net
  that drives flops and further buffers is therefore a leaf net.
- Wire off Metal4 and Metal5. Every wire segment of a trunk net on another layer counts with its
  centreline length, which is the long side of the drawn rectangle less the short side. Vias do
  not count. A segment on Metal1 to Metal3 that lies wholly inside the placement box of a
  standard cell with a pin on the same net is pin access. Pin access is reported apart and not
  counted, and a segment that reaches outside the box counts in full.
- Padding. Cells are taken row by row, fill cells left out. Two neighbours less than one site
  (0.48 um) apart, or overlapping, are one violation when either has five or more signal pins.
  An antenna diode counts as a cell because it holds diffusion. A row end at a macro halo or at
  the die edge has no neighbour and never counts.
- Reserved tracks. Each reserved track stands for a Metal5 wire 0.20 um wide across the die at
  y = 0.84 + 1.68 k um from the level's own origin. A Metal5 shape counts once when its gap to
  that wire is below the Metal5 spacing of the technology LEF, looked up with the shape's narrow
  side as width and its x extent as parallel run length (0.21 um, 0.24 um at 0.39 um or wider
  over more than 1 um, 0.60 um at 10 um over 10 um). Shapes are signal wires, the Metal5 boxes
  of vias, special wires, the block's pins and the Metal5 pin shapes of cells and macros.
- Obstructions. Obstructions are not shapes. This holds for the routing obstructions that the
  flow places over the reserved tracks and for the OBS of cells and macros. A partition's
  abstract carries OBS over its whole area, so the partition's shapes are counted on its own
  database. At the top, a partition placed off the 1.68 um period, or with a height off it,
  counts once.

The trunk nets are routed apart from the other nets in a trunk stage after each level's ECO
(``flow/common/trunk_stage.tcl``, with the procedures of ``flow/common/trunk.tcl`` and
``flow/common/trunk_hold.tcl``). The global router keeps trunk nets on Metal4 and Metal5 except
in the routing cells that hold their pins, where its guides reach down to Metal1. In those cells
the detailed router draws Metal2 and Metal3, because a via costs it more than the same length on
a lower layer. Each route of the stage runs in an OpenROAD session of its own: run in the
session of a route held to Metal4 and up, a later route behaved as if still so held (record
35). A held net is made special for one route: its wire, with the router's patches, is drawn
again as special wires, its regular wire is detached and its route guides are set aside, and
all three are put back after the route. The router routes around a special net and never
moves it.

- Clear. A via stack reaches Metal4 straight above its pin, so a trunk pin that lies wholly
  under a Metal4 supply stripe, with 0.40 um of clearance on each side, cannot be reached on
  Metal4. Each cell with such a pin moves, by whole sites, to the nearest free place up to six
  rows away and 40 sites to each side where each of its trunk pins has a part clear of the
  stripes. A cell with no free place moves along its row by the fewest sites that clear it and
  stays there, and the legaliser moves the cells that it overlaps; a second pass moves so the
  cells that the legaliser took from their free places. The nets of every moved cell are routed
  again on every layer.
- Stacks. Guide boxes of trunk nets off Metal4 and Metal5 outside their pins' cells move to
  the layer of their direction, and each pin's cell gets a box on every layer from Metal2 to
  Metal5. The trunk nets lose their wires and are routed with Metal4 as the lowest routing
  layer, for eight iterations, with every other routed net held, so that every pin is reached
  by a stack of vias and only trunk wires move.
- Others. The other nets in that route's violations, mostly signal and leaf nets whose Metal2
  and Metal3 wires pass over the stacks, lose their wires and are routed on every layer, with
  the trunk nets held.
- Mend. The router runs once more with every net free. A held route does not report a
  violation between two held nets, so only this route shows what the others left; it mends
  that and may take a trunk net off the two layers again.

The first round routes every trunk net; a later round, up to three, routes on Metal4 and up
again the trunk nets that the mend took off the two layers or that stand in its report. The
first round may use TopMetal1 at the top, as the level's global route does; a later round
routes on Metal4 and Metal5 alone, since in record 45 the router, given TopMetal1, drew the same
13.44 um jog of ``register_root_0_net`` on it in each of three rounds without a violation. The
stage ends at the first round whose mend leaves neither a violation nor trunk wire off the two
layers. Antenna repair follows, with the trunk nets that gained no diode held. At the top, the
ECO first moves each load that an SRAM separates from its driver to the nearest net of the same
depth and polarity on its own side (13 loads in record 35). The clock tree ends the register
root's chain of delay buffers past the west end of the context table, so that the root net
runs down beside the table rather than across it.

The stage then repairs what it routed again (``flow/common/repair.tcl``, which the ECO shares).
Every net whose wire differs from the ECO's is extracted again in a session of its own and
mended as in the ECO: slew, capacitance and fanout at 1.3 times the extracted RC, register
outputs held to 250 fF, by the driver's next size, a buffer beside a port or an over-loaded
pin, or a repeater; hold is timed at nominal RC and repaired to the ECO's margin where it is
negative. Only the changed nets are routed again, and each round is checked on a new
extraction. A net still over its limit after three rounds, or one whose driver is
``dont_touch``, stops the stage with its name. Record 39's slew of 3.144 ns against 2.507 ns
at two antenna diodes of ``cfg_addr[4]``'s 5 mm net came from such a route, which nothing
repaired before sign-off. The log lists each repair and ends with their count.

The figures of the routed partition and the routed top of record 39, as given by the
manufacturability report on their final databases (Clock tree, routing and ECO runs, record
39), are listed below. Record 40 gives the same three zeros. Record 38's top had 398.16 um of trunk wire on TopMetal1.

==================================================  ============================  ============================  ======
Figure                                              Partition                     Top                           Result
==================================================  ============================  ============================  ======
trunk nets examined                                 475                           343                           .
pin access of trunk nets, not counted               0.00 um                       5.70 um                       .
clock trunk wire off Metal4 and Metal5              0.00 um                       0.00 um                       pass
padding violations                                  0                             0                             pass
shapes on reserved Metal5 tracks                    0                             0                             pass
==================================================  ============================  ============================  ======

In record 38 the top's trunk wire off the two layers lay on TopMetal1, on two register-tree
nets whose drivers stood north of the output buffer's SRAM and whose loads stood south of it.
The trunk stage now replaces a guide box that crosses a macro by a detour through the nearer
channel, so the trunk wire stays on Metal4 and Metal5. The detour comes after the ECO, so the
sinks south of the SRAM also get a tree of their own ahead of the tree's repair; records 40 and
41 (release 1.0), built so, have no trunk net across an SRAM before their ECO and pass sign-off.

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

The workload run prints ``FIGURE cycles_per_cell``. It is the number of ``core_clk`` cycles from
the transfer of the first delivered cell's word 0 to that of the last, divided by the number of
cells less one, with ``cell_ready`` held high. The limit is 14.0. The offered load must exceed
one user cell per 14 cycles, and the measurement must end before any ring reaches 145 unread
slots, because a load above the bus rate fills the rings at the difference of the two rates. The
run uses one group of eight links at M = 32 with 55% user cells and stuffing on two links, lets a
backlog build for 3,000 cycles and then measures over 14,000 cycles. It gives 14.00. At real link
rates an E1 link delivers a byte every 336 cycles, and the bus has about 40 times the capacity
that 32 links need.

11.3 Testbench runs
-------------------

The testbench ``imarx_tb`` drives the top through its ports only. Its runs are listed below, each
selected by ``+test`` and a seed.

==============  ================================================================================
Run             Checks
==============  ================================================================================
``workload``    throughput figure (section 11.2), full delivery after draining, ``CELLS``
``model``       the reference model's vectors, the checked FSN window compared exactly per group
``order``       two-link group with stuffing, 1-bit and 2-bit header errors and ICP CRC errors;
                the two links of one bank at M = 64; a one-link group at M = 256 across FSN 255
                to 0; partition counters and ``LINK_STATUS``; at M = 256 a link 60 cells behind
                joins one frame late and loses no cell from frame 256 on, and a link two frames
                ahead stays ADDING; ``LINK`` writes in IDLE and ADDING
``groups``      16 groups at once with random ``cell_ready``; MEMBER 0 in ADDING; links added and
                dropped mid-frame; access errors; a core reset in traffic, then one 32-link group
``failure``     DELINEATION, FRAME and STARVED failures, removal, re-addition, MEMBER 0 without
                interrupt, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` within 45 ``hclk`` cycles;
                a link in step with its group joins; a stopped link added later never delivers a
                cell from before it stopped, over 257 frames; TAG from a member at
                ``LINK_CONFIG.M`` = 64 in a group at M = 32
``overflow``    ``cell_ready`` held low until rings fill; both links of bank 0; STARVED against a
                leading link; OVERFLOW; every ring overflowing; a stalled bus never lets the
                writer overwrite a queued cell behind dropped slots; after a core reset, the
                ``joinstall`` test (twelve joins of link 12 to group 4 at M = 32, 129 to 131 slots
                ahead of link 3 with every cell a user cell, each followed by a stall of
                ``cell_ready`` for 2,100 to 2,500 cycles; both links stay ACTIVE with REASON 0
                and no ``IRQ_STATUS`` bit, and every cell of both links arrives in group order)
``links``       every error kind on every link with all counters, ``LINK_STATUS`` and reasons
                checked exactly; ``GROUP.M`` reset values; every link starting and joining a
                group; ICP offsets wrong and beyond M; a frame wrap at M = 256; the exact PRESYNC
                length; both links of one bank at full rate under reads
``bridge``      core reset and fabric reset in each cycle of a core-register write and read, and
                both together; wait states of partition-register accesses with the handshake
                idle
``resets``      each reset alone in traffic, accesses in the first cycle after each; a core
                reset with ``test_mode`` high
``minreset``    random start state, both resets at their minimum lengths, alone and together
==============  ================================================================================

A four-state run under Icarus (``tests/xcheck``) checks that ``cell_valid``, ``cell_first``,
``hreadyout``, ``hresp`` and ``irq`` are never unknown from 3 cycles after reset.

``groups`` and ``minreset`` run with two seeds each, so the bench has twelve runs. For a link that
leaves ACTIVE the bench accepts lost cells among its last queued ones (interface 5.4): once a cell
of such a link is lost, a delivered cell more than 9 cells later fails, because the reader keeps at
most 10 slots of a link inside it (section 4.3). No run loses a cell of such a link and delivers a
later one, so the runs do not reach this limit. Together the runs simulate 14.4 ms of core time,
whose wall-clock time follows the load of the machine. The 257 frames of the stopped-link test take
5.1 ms, and the other ``failure`` tests run beside them. A drain ends once no fully checked link
has a cell on its way and ``cell_valid`` has been low for 1,000 cycles, and a wait for frames or
for unread slots ends at that event. Each keeps its former length as its limit. ``failure``
provokes a TAG failure with a member whose ``LINK_CONFIG.M`` differs from its group's M.

In the ``joinstall`` test the output buffer and the move queue fill during each stall, so the reader holds
several slots of link 12 while the group waits for link 3. Stalls last at most 2,500 cycles, since
at about 2,600 cycles the polled reads showed link 12 at 143 unread slots, and a longer stall ends
in a legal OVERFLOW.

The tests listed below are kept out of the runs.
``tests/reader_rate/run.sh`` runs each with seeds 1 to 3, and its figures on the RTL of this
revision are given in the table. Every group has a backlog of about 110 slots a link, built with
``CONTROL.ENABLE`` 0, and is read with ``cell_ready`` high. A user cell is placed in every seventh
slot of each group's round robin at M = 64, and 80 cells are timed.

==============  ============================================  =========  ===================
Test            Groups                                        Limit      Cycles a cell
==============  ============================================  =========  ===================
``rate``        seven one-link groups, banks of their own     14.44      14.18, 14.00, 14.35
``pairrate``    groups 10 to 12 of links 0 and 5, 10 and 15,  14.33      14.18, 14.18, 14.18
                20 and 25, banks of their own
==============  ============================================  =========  ===================

Each limit is 14 cycles a cell, raised by the turn that a group spends at each ICP slot and at
its boundary in every frame (14 x 66 / 64 and 14 x 131 / 128).

Two extra benches serve the mutant and coverage checks only, since a release counts the design
bench alone. The partition's bench (``imarx_partition_tb``, three seeds) drives the partition
on its own with eight scrambled links and checks the ring's words against the links, the
events, the read latency and that ``rd_data`` holds between reads while ``rd_addr`` moves, with
the top's busiest read window on each bank in turn and a cell cut after word 1 and
re-synchronised. The top's extra bench has three runs. ``contention`` (seeds 13 and 15) drains
links 2 and 3, which share a bank of ``u_partition0``, at the writer's least share of the window
from changing phases. Its seeds were chosen among those whose phases overflow a write queue
under strict priority. ``correction`` (seed 14) sends single-bit and double-bit header errors
in both HEC modes on links 0, 8, 16 and 24 at the full byte rate, where headers are 53 cycles
apart, and compares ``HEC_CORRECTED`` and ``HEC_DISCARDED`` with what was sent. The ``links``
run keeps partitions 1 to 3 at half rate, 106 cycles between headers, where a mode bit that
toggles every cycle reads the same at each header.

The mutant analysis with the extra benches is listed below (whole sign-off runs of record 37).
The bars are 26 of 30 and 14 of 20.

=========================  ==============  ==============  ==========================================
Configuration              All modules     Control logic   Survivors
=========================  ==============  ==============  ==========================================
partition                  30 of 30        20 of 20        none
top                        29 of 30        20 of 20        test enable of ``u_partition2``'s
                                                           ``rd_data`` clock gate inverted
=========================  ==============  ==============  ==========================================

The design bench alone catches 28 of 30 at each level, 20 of 20 in the partition's control
logic and 19 of 20 in the top's; the release runs of release 1.0 (record 41) count these, and
pass the bars. With the test enable of the ``rd_data`` clock gate inverted, the register loads every cycle,
and the top captures it every cycle but uses it only when a read of that partition returns,
when both registers hold the same word. No top output can show that mutant. It breaks the hold
of the partition's ``rd_data``, which the partition's bench checks, but that bench has not been
run on it.

Sign-off run cov2 (design, bench, mutants and coverage on the bench of this revision) gives the
same figures for the top. Its ``bridge`` run catches the crossing's ``poll_due`` stuck at 1,
which starts a status poll whenever the handshake is idle, so that a core access waits behind
one. The run makes 16 partition-register accesses, each 5 to 17 ``hclk`` cycles after the last
one ended, when the handshake is idle and no poll has started. ``hreadyout`` may stay low for at
most 10 cycles in each, 5 Th + 10 Tc (section 4.11, D = 6) in whole ``hclk`` cycles, and the RTL
takes 10 in every access of cov2.

11.4 Reference model and protocol model
---------------------------------------

The reference model has 31 self-tests, run by ``python3 -m pytest model``. Among them,
``test_lagging_link_joins_in_order`` has a link join one frame behind its group,
``test_link_over_a_frame_behind_stays_adding`` one that lags by more, and
``test_lagging_link_starved`` one that joins and fails with STARVED before its first slot arrives.

The group reader's protocol is model checked in Murphi before and beside the RTL, in two models
that ``make model`` runs with rumur (verifiers compiled with ``-O2 -mcx16``, two threads, a
time limit of 300 s a run). ``imarx_group_protocol.m`` holds the messages between the links, the
group state machine and the reader (WRITTEN, FRAME and STATE events, additions, removals,
overflow, starvation and frame boundaries), and a message that a state does not expect is an
error. ``imarx_reader_pipeline.m`` steps the reader with the context table one core cycle at a
time. Both run at the smallest sizes at which requests collide: two links, one group, a ring
of 3 to 5 slots, M = 2 and frame numbers modulo 3. They check that no unread slot is
overwritten, that no delivered cell is mixed (its slot is not written again between the
look-ahead and the last data read), that cells leave in (F, k, link) order, that a slot is owned
by one stage at a time, that no healthy member overflows while its group waits for another, and
that no state deadlocks.

The ring and thresholds of the protocol model are scaled so that the margin from the add limit to
OVERFLOW covers the reader as in the design. A member ahead holds at most 134 unissued slots while
its group waits for another (section 4.6), and the reader holds at most 10 of its slots, so its
unread count stays at 144 or below, under the threshold of 145. In the model the add limit and
the starvation threshold are both HIGH, which stands for the 134, and the PIPE entries of the
reader, which hold its look-aheads, queued moves and dropped slots together, stand for the 10.
The model therefore needs OVERFLOW of at least HIGH + PIPE + 1 and a ring one slot larger. The
sizes of the runs are listed below.

=======================================  =====  =====  ========  ====  ======
Runs                                     HIGH   PIPE   OVERFLOW  Ring  Links
=======================================  =====  =====  ========  ====  ======
base, writes, dead_link, bad_tag         1      2      4         5     2
sync_loss, wrap                          1      1      3         4     2
lockstep                                 2      2      4         5     2
filler                                   1      3      3         4     1
departed                                 1      2      3         4     1
=======================================  =====  =====  ========  ====  ======

The lockstep run does not meet the condition, but its reader is empty at every write. The
condition has no effect on runs with one link, because no other member can be awaited. The event
queues between the links and the top (2 events a link) do not enter the condition, because a
WRITTEN event still in a queue is counted neither as unread nor as available.

The runs are listed below, with the states and the time of each check in ``make model`` on the
models of this revision (two threads). The five variants whose result is "fails" carry a known
fault and must fail, which shows that the properties can fail. Their states are those explored
up to the first error. The figures of bad_overflow_limit come from that check run alone with the
same commands, after its cells were raised to 6.

======================  ====================================================  ======  ==========  ======
Run                     Configuration                                         Result  States      Time
======================  ====================================================  ======  ==========  ======
protocol_base           2 links, ring 5, overflow at 4, M = 2, 5 cells a      pass    4,681,638   74 s
                        link, two look-aheads in flight
protocol_writes         with one MEMBER write, 4 cells                        pass    5,507,706   88 s
protocol_dead_link      with a link that stops delivering, 4 cells            pass    7,415,052   138 s
protocol_bad_tag        with one ring tag in error, 3 cells                   pass    3,092,835   51 s
protocol_sync_loss      ring 4, one loss and regain of frame sync, one        pass    13,068,000  191 s
                        look-ahead in flight, 3 cells
protocol_filler         ring 4, one link with filler cells, three             pass    1,046,898   10 s
                        look-aheads in flight, 8 cells
protocol_lockstep       links in step, add limit 2, 8 cells, every member     pass    247         0 s
                        must become ACTIVE
protocol_departed       ring 4, one link, two MEMBER writes, 7 cells          pass    187,254     1 s
protocol_wrap           ring 4, 6 cells a link, one look-ahead in flight      pass    4,654,752   65 s
pipeline                14-cycle window, every input combination a cycle      pass    937,532     124 s
bad_add_rule            protocol_lockstep, join only if (F', 0) is already    fails   550         0 s
                        written
bad_finish_order        protocol_filler, dropped slots finished ahead of an   fails   32,998      1 s
                        older queued cell
bad_overflow_limit      protocol_base, overflow at the ring size, 6 cells     fails   66,582      1 s
bad_move_rule           protocol_departed without MEMBER 0 writes, a move     fails   10,539      0 s
                        read unless its link is outside ACTIVE with REASON
                        OVERFLOW
bad_select_slots        pipeline, a look-ahead outside its cycles             fails   5,658       0 s
======================  ====================================================  ======  ==========  ======

The models settled four rules. A link in step with its group never joined under a rule that
waits for (F', 0) to be written, so a link may join up to one frame behind (section 5.2 of the
interface datasheet). A slot stays unread until its seven data reads are done. The slots of one
link finish in the order they were looked at, because a dropped slot that finishes ahead of an
older queued user cell lets the writer overwrite that cell without OVERFLOW. A frame-start
record of a link that has stopped must expire, because its frame number matches again after
256 frames.

The protocol model also settles the moves of a link that leaves ACTIVE. The link's unread count
must follow its writer in every state, and a queued move may be read only while the link is not
overrun and holds 144 or fewer unread slots (section 4.4). A move that is dropped only for REASON
OVERFLOW outside ACTIVE is read after a MEMBER 1 write has cleared REASON, once the writer has
begun its slot again, and the cell is then mixed. A leave or a STARVED failure sets no OVERFLOW at
all. The margin of one slot between 144 and 145 holds only while the writer commits at most one
cell from the last WRITTEN event counted for the pop to the move's last data read.

The models leave out the configuration crossing (it has its own directed test over every reset
offset), the partition internals, stuff cells, more than one group, changes of M and
``CONTROL.ENABLE``. With one group, a step held by a limit trivially keeps its group. The protocol
model has no waiting flag, because a group looks at its current member in every state, so the wake
of a waiting group and its timing are not checked. A leaving member whose writer has stopped is not
taken to IDLE at once, and no run has both a stopped link and a MEMBER write. The starvation rule
counts the slots that no look-ahead has taken, as the design counts its unissued slots, and the add
limit is the starvation threshold, not 4 slots below it. Slots dropped behind a queued move of a
member (filler cells) finish with that move, and the design counts them in its limit of 10 slots a
link (section 4.4). In the model every dropped slot takes a PIPE entry, so the scaled reader bounds
them in the same way. Filler cells run only with one link. On the ring of 5 slots the runs with two
look-aheads in flight write at most 5 cells a link, so no slot is written twice there. Slots
written again with two links are checked only with one look-ahead in flight (protocol_wrap), and
with more look-aheads only on one link (protocol_filler and protocol_departed), because 6 cells on
the ring of 5 take more than 300 s on one thread. The writer's limit of one commit during a move's
reads, which follows from the 53-cycle cell, the event latency and the 18 cycles of the reads, is
assumed and not checked. The pipeline model follows a planned schedule with look-ahead selection in
cycles 0, 4 and 8, not the reader as built, which uses a one-word bypass and a 12-entry move queue,
so it does not verify the RTL cycle by cycle.

11.5 Project checks
-------------------

Beside the sign-off, the project runs the checks listed below (``scripts/signoff.sh``, results in
``runs/own_checks.csv``). Each script fails on a missing tool, file or report section, and each
has been seen to fail on a faulty input.

==================================  ============================================  ===============================
Check                               Scope                                         Result so far
==================================  ============================================  ===============================
coverage (sign-off)                 lines and branches over the bench's runs      100% at both levels
``tests/latency/run.sh``            reader latency, issue to output-buffer write  6 cycles, limit 7
``tests/xcheck/run.sh``             four-state reset check (Icarus)               passes
``tests/scan/run.sh``               scan shift through every chain                passes (record 41)
``scripts/flat_timing.sh``          flat timing of both levels                    passes (record 41)
``scripts/manufacturability.tcl``   the three counts of section 10                passes (record 41)
``scripts/clock_tree.sh``           sinks, insertion delay, skew, SRAM margins    passes (record 41)
``scripts/floorplan_measures.tcl``  utilisation and channel widths                passes (record 41)
``scripts/pin_sides.tcl``           every top port on its side of section 8.3     record 46
``scripts/scan_enable_timing.sh``   ``scan_en`` to every scan-enable pin          record 46
==================================  ============================================  ===============================

The pin-side check reads the top's final database and holds each port to the side, span and
layers of the pin table of section 8.3. It fails on a database that is missing or is not the
top, and ``scripts/pin_sides_selftest.sh`` moves one pin in each of four cases (a clock onto
Metal3, ``hsel`` 400 um east, ``scan_en`` onto the north edge, ``link_data[0]`` onto the north
edge), each of which fails on that port alone. The scan-enable check is described in the
integration notes (Port budgets). With a shift input delay of 39 ns it fails as it must.

``tests/reader_rate/run.sh`` runs the testbench's rate test of section 4.3, which is not one of
the twelve runs because the design does not meet it, and reports cycles per cell by seed.

In record 39 the flat timing, clock tree and scan shift checks fail on one fault of the
partition's netlist, whose scan inputs are driven by their own buffers. Flat timing then reads
partially annotated drivers and a hold miss on a path that bypasses a scan buffer, the clock
tree check reads parasitic warnings, and the scan shift simulation does not build. All of them
pass in records 40 and 41, whose partition keeps each scan port on its own net.

Coverage is measured by the sign-off over the runs of the testbench. The first
measurement gave 99.63% of lines (1,359 of 1,364) and 99.06% of branches (631 of 637) in the top,
and 100% of both in the partition. The checks added to ``order``, ``failure`` and ``resets``
(section 11.3) reach five of the six points missed in the top. Both levels now reach 100% of
lines and branches, the top over 1,362 lines and 635 branches and the partition over 387 lines
and 200 branches. The partition is tested in place through the top's testbench. One line and its
branch are excluded in the top, which is the saturation of the unread field of ``LINK`` at 0xFF.
No input reaches it, because an ACTIVE link fails with OVERFLOW at 145 unread slots, a link that
is not ACTIVE stops counting at 146 when it is overrun, and a join loads at most 132. CI runs
coverage at both levels together with the bench and the mutants.

The reader latency is checked outside the sign-off by ``tests/latency/run.sh``. A monitor bound
into the testbench follows every read from the issue register to the output buffer's SRAM write,
counts ``core_clk`` edges and compares the written word with a copy of the bank's contents. It
also follows every look-ahead to its tag check. ICP, filler, errored and stuff-marked slots are
dropped there, and every queued user cell must come back as the data read of its word 0. In the
``workload`` run and in ``groups`` with seed 4, all 16,135 data reads (10,010 and 6,125) take
6 cycles against the limit of 7 (own checks of record 38). Two slowed copies of the RTL fail as they must. With one register added on
``rd_data``, user cells with the expected (F, k) are dropped, and with two registers in front of
the output buffer's write, words are written after 8 cycles.

The scan shift simulation (``tests/scan/run.sh``) runs the final netlists in Verilator in
``shift`` mode, with ``scan_en``, ``test_mode`` and both resets high and both clocks at 40 ns.
The chains are read from the chain lists of the implementation. Each chain receives its own
32-bit LFSR stream (x^32 + x^22 + x^2 + x + 1) seeded by chain and seed, and after k rising
edges a chain of length L must show the bit applied before edge k - L + 1, for k from L to the
longest chain plus 64. Every chain therefore compares at least 65 bits. Verilator is two-state,
so unknown values are approximated. Flops and latches start at random values, the run is
repeated with seeds 1 and 2, and a bit that would be unknown shows as a mismatch. Cell models
are made from the slow standard-cell Liberty, and a cell type without a model fails the run.
The four chains of the routed partition's final netlist pass with both seeds, and so do the
21 chains of the routed top with four partitions (records 34 and 35). The check fails as it must
on netlists with a scan input tied low or high and with the scan inputs of two neighbouring
flops swapped.

Flat timing (``scripts/flat_timing.sh``) links the top's netlist with the partition's netlist in
OpenSTA and reads the SPEF of each level, the partition's once for each of ``u_partition0`` to
``u_partition3``. It runs both corners in both modes with propagated clocks and reports the
worst paths, the worst setup and hold endpoints through any partition pin, and WNS and TNS. A
run fails on a missing or unreadable file, a module or cell missing at link, a partition with
fewer than 1,000 cells, any SPEF warning, an SDC warning for an absent object, an unannotated or
partially annotated driver, no path across the partition boundary, or negative worst setup or
hold slack, and the script fails unless all four runs pass. On the final netlists and
sign-off parasitics of record 38, all four runs pass (setup +0.344 ns, hold +0.223 ns at the
slow corner and +0.065 ns at the fast corner, +0.160 ns across the partitions' boundary at the
fast corner; +0.324 ns, +0.168 ns, +0.020 ns and +0.020 ns in record 37). On placed development views before the clock
tree all four runs failed on negative slack, and each faulty input fails. The first routed
partition named each tie net after its tie instance, so OpenSTA read the SPEF nodes of its
1,043 tie nets as instance pins; the flow now names them apart.

11.6 Clock tree and floorplan measures
---------------------------------------

The clock tree report (``scripts/clock_tree.sh``, which runs ``scripts/clock_tree.tcl`` in OpenSTA)
measures both levels at the slow and fast corners in ``func`` and ``shift``. It runs one session
for each level, corner and mode, two sessions at a time with two threads each. The partition is
read alone with the partition's SDC. The top is read flat with the top's SDC: the top's netlist
with the partition's netlist for each of ``u_partition0`` to ``u_partition3``, the top's SPEF,
and the partition's SPEF once under each instance's path. The floorplan report
(``scripts/floorplan_measures.tcl``, run in OpenROAD) reads one level's final database. The
measures are defined below.

- Sink. A sink is the clock pin of a flop or latch, or a pin that an SRAM's Liberty marks as a
  clock, where a clock arrives. Clock gates are part of the tree and are not sinks. At the top,
  the partitions' registers and SRAMs are sinks too. An SRAM's ``A_BIST_CLK`` is driven by a tie
  cell, so it is listed as tied off and is not a sink.
- Arrival. The arrival at a sink is the time at which the clock's rising source edge reaches it,
  with propagated clocks and the mode's SDC. It is taken midway between the early and the late
  arrival. The SDC's derates are symmetric (0.95 and 1.05), so this is the delay without derate.
  It includes the clock port's input transition from the SDC's driving cell, and the source
  latency is zero.
- Insertion delay and skew. For each clock, the minimum, maximum and mean arrival are taken
  over its sinks, and the skew is the maximum less the minimum. The figures are given over all
  sinks and over the registers alone, because the SRAMs are clocked early on purpose.
- Capture registers. The capture registers of an SRAM are the registers whose data pins its
  output pins reach through combinational logic. Every arc is traced, whatever the mode's case
  analysis.
- Margin. The margin is the arrival at the earliest capture register less the arrival at the
  SRAM's clock pin. A negative margin fails (section 7.3).
- Derated margin. The derated margin compares the late arrival at the SRAM with the early
  arrival at each capture register. As in a setup check, the early-to-late spread at the last
  pin that both clock paths share is given back. The smallest value over the capture registers
  is reported, and a negative value also fails. For ``u_partition0/u_sram3`` at the slow corner,
  the credit (0.285 ns) equals OpenSTA's clock reconvergence pessimism on the setup path to the
  same register.
- Partition balance. At the top, the mean core_clk arrival of each partition's registers is
  compared with the mean of the top's own core_clk registers. SRAMs are left out of both means.
- Utilisation. Utilisation is the standard-cell area over the area that can hold cells. The
  area that can hold cells is the core, less the notch at the top and less every macro grown by
  its halo: 10.08 um round each SRAM, and at the top 2.40 um beside and 1.92 um above and below
  each partition. Fill cells are not counted. Antenna diodes and tie cells are counted, and the
  area of each is given apart. The share of the rows that the cells fill is given as well.
- Channel. Two macros face each other across a channel when their spans overlap and no other
  macro, and not the notch, enters the box between them. The channel width is the gap between
  their boxes. A macro's gap to the outline is reported for each side within 100 um of the die
  outline or the core outline, where nothing stands between. The notch counts as outline. No
  limit is applied to channel widths, and each width is reported beside its planned figure
  where sections 8.2 and 8.3 give one.
- Spare cells. The spare cells are counted by cell. A group is complete when it holds every
  cell of the mix (section 8.6). Every spare cell must be FIXED, every input on a tie-low cell
  and every output open. A standard cell's distance to a group is the Manhattan distance from
  its centre to the far corner of the box of the group's cells, and every standard cell (fill
  and decap cells left out) must stand within 200 um of a complete group. The utilisation is
  given with and without the spare cells.

A run fails on a missing file or SPEF, an unreadable netlist, library, SPEF or SDC, an
unannotated or partially annotated driver, an SDC warning for an absent object, a clock with no
sinks, a clock pin that no clock reaches and no tie cell drives, an ideal clock at a sink, a
path tag or annotation report that it cannot parse, an SRAM without a capture register, a
negative margin, and a time-out (1,800 s a session). The floorplan report fails on a missing
database, a database of another level, a top without its notch, an unplaced cell, and a planned
pair or side that the layout does not show, and on a spare-cell fault above. Its self-test
(``scripts/clock_tree_selftest.sh``) runs nine faulty inputs, and each fails with the expected
reason: a partition folder without parasitics, an SDC without a clock, an extraction of one
net, a 3 ns wire read from SDF onto ``u_sram0``'s clock pin from the leaf buffer that drives
it in the layout under test (margin -2.163 ns on record 42), a 2 s time-out, a database path that does not exist, the top's database read as the partition, the
partition's final database with every spare cell in the west half removed, and the same with
one cell of one group removed (``tests/cases/clock_tree/remove_spares.tcl``).

The figures below were measured on the sign-off layouts of record 38 (``final.v`` and
``final.odb`` of each level and the sign-off extraction at each corner). The corner SPEFs are
one extraction whose capacitance unit is 1.12 pF at the slow corner and 0.88 pF at the fast
corner. Times are in ns. ``func`` and ``shift`` give the same figures to the picosecond, so each
row stands for both modes.

===================  ======  ========  =========  ======  =====  =====  =====  =====
Level                Corner  Clock     Sinks      Count   Min    Max    Mean   Skew
===================  ======  ========  =========  ======  =====  =====  =====  =====
``imarx_partition``  slow    core_clk  all        5,430   1.235  2.245  2.117  1.010
``imarx_partition``  slow    core_clk  registers  5,426   1.972  2.245  2.117  0.274
``imarx_partition``  fast    core_clk  all        5,430   0.533  1.014  0.927  0.481
``imarx_partition``  fast    core_clk  registers  5,426   0.859  1.014  0.928  0.155
``imarx``            slow    core_clk  all        26,670  2.830  3.945  3.747  1.115
``imarx``            slow    core_clk  registers  26,652  3.537  3.945  3.748  0.408
``imarx``            slow    hclk      all        104     0.586  0.605  0.596  0.020
``imarx``            fast    core_clk  all        26,670  1.348  1.882  1.753  0.534
``imarx``            fast    core_clk  registers  26,652  1.641  1.882  1.754  0.241
``imarx``            fast    hclk      all        104     0.267  0.289  0.279  0.022
===================  ======  ========  =========  ======  =====  =====  =====  =====

No clock is inverted at any sink, and the top has no generated clock. The SRAM margins are
summarised below, over the four banks of the partition alone and the 18 SRAMs of the flat top.
The smallest margin is that of bank ``u_sram3`` to ``u_bank_port3.capture[42]`` at both levels,
to the picosecond.

===================  ======  ======  ========  =======  =======
Level                Corner  SRAMs   Smallest  Largest  Derated
===================  ======  ======  ========  =======  =======
``imarx_partition``  slow    4       0.360     0.867    0.282
``imarx_partition``  fast    4       0.162     0.377    0.126
``imarx``            slow    18      0.360     0.867    0.282
``imarx``            fast    18      0.162     0.377    0.126
===================  ======  ======  ========  =======  =======

The partition balance is listed below, as each partition's mean less the top's mean, which is
3.681 ns at the slow corner and 1.703 ns at the fast corner.

================  ===========  ===========
Partition         Slow         Fast
================  ===========  ===========
``u_partition0``  +0.114       +0.068
``u_partition1``  +0.048       +0.048
``u_partition2``  +0.136       +0.093
``u_partition3``  +0.032       +0.040
================  ===========  ===========

The floorplan figures are listed below, areas in um2.

=============================================  ====================  ====================
Figure                                         ``imarx_partition``   ``imarx``
=============================================  ====================  ====================
outline                                        3,078,928             15,332,426 (the L)
area that can hold cells                       969,704               2,712,076
rows                                           962,434               2,678,138
standard-cell area                             576,807               685,127
of it antenna diodes                           2,771                 8,415
of it tie cells                                7,584                 6,604
utilisation                                    59.5%                 25.3%
utilisation without antenna diodes             59.2%                 25.0%
share of the rows filled                       59.9%                 25.6%
=============================================  ====================  ====================

The partition's area that can hold cells and its rows are those of section 8.2. Its
utilisation is 52.2% at placement and 59.5% on the final layout, where the clock tree, hold
repair and the diodes on long SRAM inputs have joined the cells. The channels and edge gaps are listed below in um. Every
planned figure is met to the manufacturing grid.

============================================  ========  =======  =========================================
Channel or side                               Measured  Planned  Planned as
============================================  ========  =======  =========================================
``u_sram0`` / ``u_sram1``                     20.16     20.16    space between the banks of a row
``u_sram2`` / ``u_sram3``                     20.16     20.16    space between the banks of a row
``u_sram2`` / ``u_sram0``                     545.88    545.88   band
``u_sram3`` / ``u_sram1``                     545.88    545.88   band
``u_sram0`` and ``u_sram2`` west, to the die  40.32     40.32    west column
``u_sram1`` and ``u_sram3`` east              81.76     81.76    halo and east column
banks north and south                         0.00      0.00     flush with the edges
``u_partition1`` / ``u_partition0``           38.64     38.64    P0/P1 channel
``u_partition1`` / ``u_partition2``           258.72    258.72   lower column of T
``u_partition2`` / ``u_partition3``           39.84     39.84    P2/P3 channel
``u_partition0`` / output buffer              48.72     48.72    P0 to T channel and SRAM halo
``u_partition0`` / context table              94.40     94.40    beside ``u_partition0`` for its interface
``u_partition2`` / output buffer              141.12    141.12   strip and capture zone
output buffer / context table                 1,516.70  .        .
partitions to the die edges                   40.32     40.32    margins
``u_partition2`` and ``u_partition3`` north   80.64     80.64    strip
context table north, to the die               40.32     40.32    flush with ``u_partition0``'s north edge
context table east                            10.08     10.08    one halo from the notch
output buffer east                            55.76     .        .
============================================  ========  =======  =========================================

On the sign-off layouts of record 35 (flow of commit 53ff42d) both reports pass again. The
core_clk registers spread by 0.333 ns (slow) and 0.197 ns (fast) in the partition and by
0.607 ns and 0.278 ns in the flat top, whose mean register arrival is 4.014 ns (slow) and
1.879 ns (fast) over all sinks. The worst SRAM margin is 0.153 ns (fast, ``u_sram3`` of each
partition, derated 0.118 ns). The partitions' registers are clocked 0.158 to 0.306 ns (slow) and
0.035 to 0.118 ns (fast) ahead of the top's registers. Utilisation is 52.9% in the partition
(580,009 um2 of cells) and 24.1% in the top (676,710 um2).

On the sign-off layouts of record 38 both reports pass. The core_clk registers spread by
0.274 ns (slow) and 0.155 ns (fast) in the partition and by 0.408 ns and 0.241 ns in the flat
top. The worst SRAM margin is 0.162 ns (fast, ``u_sram3`` of each partition, derated 0.126 ns).
The partitions' registers are clocked 0.032 to 0.136 ns (slow) and 0.040 to 0.093 ns (fast)
after the top's registers (0.204 to 0.347 ns and 0.077 to 0.134 ns ahead in record 37).
Utilisation is 59.5% in the partition (576,807 um2 of cells) and 25.3% in the top (685,127 um2,
of which 8,415 um2 are antenna diodes; 25.0% without them).
