..
   ===========================================================================
   design_review.rst
   Findings of the design reviews and their fixes
   ===========================================================================

===============
Design review
===============

1. Review of the plan
=====================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it for ordinary operation, for limits, errors and mode
changes, and for the budgets, and reported only faults that a case shows. Every finding was
accepted, and the specification carries the fixes. The findings are listed below.

+------+-----------------------------------+----------+--------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                            | Covered by                   |
+======+===================================+==========+================================+==============================+
| R1   | Every slot's seven words were to  | high     | The ring tag is in word 0,     | Bench run workload at M = 32 |
|      | be copied into the output buffer, |          | which is written last. The     | with stuff events and filler |
|      | and ICP, filler and stuff slots   |          | reader reads word 0 ahead on   | cells, FIGURE                |
|      | dropped only at commit. At M = 32 |          | odd cycles and copies only     | ``cycles_per_cell`` at most  |
|      | a link gives 31 user cells in 32  |          | user cells.                    | 14 (goal                     |
|      | slots, so the bus needs 14 x 32 / |          |                                | ``bench_cycles_per_cell``).  |
|      | 31 = 14.45 cycles per cell (14.05 |          |                                |                              |
|      | at M = 256).                      |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R2   | Link B of a two-link group stuffs | high     | The stuff cell is discarded    | Bench runs with stuff        |
|      | after its ICP. Its ring holds     |          | before the writer and recorded | events, and with             |
|      | ICP, stuff, p + 1, and the bus    |          | in the ICP cell's tag. A       | uncorrectable headers, on    |
|      | delivers A(p + 1), A(p + 2), B(p  |          | discarded cell keeps its slot, | one link of a two-link       |
|      | + 1) and stays one slot behind. A |          | tagged errored.                | group, cell order checked.   |
|      | header that cannot be corrected   |          |                                |                              |
|      | in SYNC leaves a missing slot     |          |                                |                              |
|      | instead.                          |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R3   | Group {4, 9} at M = 128. Link 9   | high     | A link that loses delineation  | Bench run that kills a       |
|      | drops to HUNT at position 40 of   |          | or frame sync, overflows, or   | member link mid-frame, and   |
|      | frame F. The reader waits for     |          | shows a tag other than (F, k)  | one in which a one-link      |
|      | link 9's position 40, the frame   |          | is skipped at once and removed | group loses frame sync,      |
|      | boundary never comes, and link 4  |          | at the next frame boundary.    | other traffic checked.       |
|      | overflows.                        |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R4   | An AHB write 100 ns into a core   | high     | The core's reset state crosses | Bench run with a core reset  |
|      | reset waits for an acknowledge    |          | into ``hclk`` as               | in each cycle of a           |
|      | that never comes, so no ERROR is  |          | ``core_ready``. Core accesses  | fabric-to-core transfer,     |
|      | given. A core reset between the   |          | then get ERROR, the request in | response and register        |
|      | core's acknowledge and the fabric |          | progress is abandoned, and the | contents checked.            |
|      | seeing it makes the core apply    |          | fabric waits for the           |                              |
|      | the write a second time after     |          | acknowledge to be low.         |                              |
|      | release.                          |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R5   | With a two-flop release of        | medium   | ``hresetn`` is released        | Bench run with a write and a |
|      | ``hresetn``, an address phase in  |          | synchronously by the system,   | read in the first cycle      |
|      | the first cycle after ``hresetn`` |          | as AMBA requires. It has no    | after ``hresetn`` rises.     |
|      | rises meets a slave still in      |          | release synchroniser and is    |                              |
|      | reset, which answers OKAY and     |          | timed with the AHB input       |                              |
|      | loses the write.                  |          | budget.                        |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R6   | The context table SRAM is not     | medium   | The top writes all 64 words    | Four-state Icarus run (no    |
|      | cleared by reset. Four-state      |          | after every core reset, before | control output unknown after |
|      | simulation shows unknown          |          | the reader starts.             | reset). Bench run with a     |
|      | membership after power-on, and a  |          |                                | core reset in traffic, then  |
|      | core reset in traffic keeps the   |          |                                | a new group configuration.   |
|      | old groups.                       |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R7   | ``u_partition3``'s 156 interface  | high     | Narrower configuration and     | Global route record of the   |
|      | nets and the Metal4 and Metal5    |          | event buses (132 nets),        | top in ``runs/``, with the   |
|      | clock trunk against a 40 um P2/P3 |          | interface pins at the north    | congestion map, no overflow  |
|      | channel (83 Metal2 and 83 Metal4  |          | end of the partition's east    | in the strip or the P2/P3    |
|      | tracks) and a 40 um strip (95     |          | edge to keep the channel run   | channel.                     |
|      | Metal3 and 71 free Metal5         |          | short, an 80 um strip, and     |                              |
|      | tracks), about 100 usable tracks  |          | every cell bus pin on the      |                              |
|      | after derating.                   |          | notch's west inner edge.       |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R8   | Rows of 3.78 um step 0.42 um      | medium   | Metal4 stripes under every     | Manufacturability report     |
|      | against reserved Metal5 tracks    |          | TopMetal1 strap. Via4 and      | (shapes on reserved tracks   |
|      | every 1.68 um. Every fourth rail  |          | TopVia1 cuts stand only        | 0). Sign-off grid and IR     |
|      | lies within 0.21 um of a reserved |          | between reserved tracks.       | checks at both levels.       |
|      | track, and the 0.62 um Metal5 pad |          |                                |                              |
|      | of a TopVia1 stack lands on it.   |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R9   | 52% over all free area (755,970   | medium   | Macros flush with the north    | Floorplan check in CI        |
|      | um2, so 393,100 um2 of cells) is  |          | and south edges. Utilisation   | (utilisation by that         |
|      | about 70% in the logic band,      |          | is defined over the area that  | definition). Partition       |
|      | because a quarter of that area    |          | can hold cells, and the band   | global route record in       |
|      | (link column, margins behind and  |          | height is derived from the     | ``runs/`` with no overflow.  |
|      | beside the macros) holds no       |          | cell area at RTL freeze.       |                              |
|      | logic.                            |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R10  | The outline had no room for the   | medium   | The outline is restated with   | Floorplan check in CI        |
|      | 20 um margins (1.65 + 0.04 + 0.20 |          | the margins (about 5.47 x 3.41 | (channel widths, pin sides,  |
|      | + 0.04 + 1.65 + 0.04 + 1.65 =     |          | mm). The lower column between  | margins). Placement picture  |
|      | 5.27 mm exactly), and P1 and P2   |          | P1 and P2 is the top's own     | of the top in ``runs/``.     |
|      | stood 0.28 mm apart. Link pins    |          | placement region, and facing   |                              |
|      | could enter only at the 40 um     |          | partitions stay at most 40 um  |                              |
|      | mouth of the P0/P1 channel.       |          | apart.                         |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+

2. Review of the revised plan
=============================

The changes that followed (the configuration crossing, overflow detection in the top, the
look-ahead limit and the starvation rule) were reviewed in the same way. The findings are listed
below.

+------+-----------------------------------+----------+--------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                            | Covered by                   |
+======+===================================+==========+================================+==============================+
| R11  | Group {A, B}. B's framer stops    | high     | STARVED rule. When the group   | Bench run that stops one     |
|      | delivering bytes, so B sees no    |          | waits for a member with no     | member link's bytes          |
|      | HEC error and stays in SYNC. The  |          | unread slot while another      | mid-frame. It checks STARVED |
|      | group waits for B's next slot     |          | member holds 136 or more, the  | for that link, no OVERFLOW   |
|      | without end, and A's ring reaches |          | waiting member fails and the   | on the others and the        |
|      | OVERFLOW, so the whole group is   |          | group goes on.                 | group's other cells in       |
|      | lost.                             |          |                                | order.                       |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R12  | A full ring wraps in the          | high     | Overflow is detected in the    | Bench run that holds         |
|      | partition over its oldest unread  |          | top from WRITTEN events and    | ``cell_ready`` low until a   |
|      | slot. Words 1 to 6 change while   |          | read positions. The link is    | ring reaches 145 unread      |
|      | word 0 still holds the old tag    |          | skipped at 145 unread slots,   | slots. It checks OVERFLOW    |
|      | with the expected (F, k), so a    |          | before the writer can reach an | and every delivered cell     |
|      | mixed cell passes the tag check   |          | unread slot.                   | against the reference model. |
|      | and is delivered.                 |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R13  | The data reads of a cell take the | high     | In cycles 1, 5, 9 and 13 of    | Bench run with a group of    |
|      | seven even cycles of a window at  |          | each window no look-ahead goes | the two links of one bank,   |
|      | one bank, and look-ahead reads to |          | to the bank of the data reads, | both at one byte per cycle,  |
|      | the same bank can take all seven  |          | which leaves the writer at     | every delivered cell checked |
|      | odd ones. The writer then gets no |          | least 4 of 14.                 | against the reference model. |
|      | cycle, while two links at one     |          |                                |                              |
|      | byte per cycle need 3.7 of 14.    |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R14  | A fabric reset during a           | high     | The held address, write-data   | Bench run with a fabric      |
|      | configuration write clears the    |          | and read-data registers have   | reset in each cycle of a     |
|      | held address and write data while |          | no reset and are loaded only   | configuration write. The     |
|      | the core is still taking them.    |          | while the handshake is idle.   | register read back holds the |
|      | The core writes zero, or writes   |          | After its reset the core       | old value or the new one.    |
|      | another register. A request still |          | accepts a request only once it |                              |
|      | high when the core leaves its own |          | has seen it low.               |                              |
|      | reset is taken as new.            |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R15  | With configuration copies in both | medium   | Configuration lives only in    | Bench runs with each reset   |
|      | domains, a reset of one domain    |          | the core and is read back from | alone in traffic. The        |
|      | alone leaves the register bank    |          | there. A core reset clears it, | configuration reads back     |
|      | and the core with different       |          | and ``core_ready`` stays low   | unchanged after a fabric     |
|      | configuration, and a read returns |          | until the context table has    | reset, and at its reset      |
|      | a value that the core does not    |          | been written.                  | values after a core reset,   |
|      | use.                              |          |                                | with ERROR until             |
|      |                                   |          |                                | ``CORE_READY``.              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
