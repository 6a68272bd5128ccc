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

Before design work the plan was checked against concrete cases for ordinary operation, for
limits, errors and mode changes, and for the budgets, using only the requirements and the plan.
Only faults that a case shows are listed. Every finding was accepted, and the specification
carries the fixes. The covering runs are the testbench runs by their ``+test`` name (IMARX
specification, section 11.3) and the flow's ``make`` targets. The findings are listed below.

+------+-----------------------------------+----------+--------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                            | Covered by                   |
+======+===================================+==========+================================+==============================+
| R1   | Every slot's seven words were to  | high     | The ring tag is in word 0,     | ``workload`` (FIGURE         |
|      | be copied into the output buffer, |          | which is written last. The     | ``cycles_per_cell``, goal    |
|      | and ICP, filler and stuff slots   |          | reader reads word 0 ahead on   | ``bench_cycles_per_cell``,   |
|      | dropped only at commit. At M = 32 |          | odd cycles and copies only     | at most 14) and ``model``.   |
|      | a link gives 31 user cells in 32  |          | user cells.                    |                              |
|      | slots, so the bus needs 14 x 32 / |          |                                |                              |
|      | 31 = 14.45 cycles per cell (14.05 |          |                                |                              |
|      | at M = 256).                      |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R2   | Link B of a two-link group stuffs | high     | The stuff cell is discarded    | ``order`` (link 12 of group  |
|      | after its ICP. Its ring holds     |          | before the writer and recorded | {5, 12} with stuff events    |
|      | ICP, stuff, p + 1, and the bus    |          | in the ICP cell's tag. A       | and 1-bit and 2-bit header   |
|      | delivers A(p + 1), A(p + 2), B(p  |          | discarded cell keeps its slot, | errors, cell order checked)  |
|      | + 1) and stays one slot behind. A |          | tagged errored.                | and ``model``.               |
|      | header that cannot be corrected   |          |                                |                              |
|      | in SYNC leaves a missing slot     |          |                                |                              |
|      | instead.                          |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R3   | Group {4, 9} at M = 128. Link 9   | high     | A link that loses delineation  | ``failure`` (link 9 of {4,   |
|      | drops to HUNT at position 40 of   |          | or frame sync, overflows, or   | 9} at M = 128 jammed at      |
|      | frame F. The reader waits for     |          | shows a tag other than (F, k)  | position 40, a one-link      |
|      | link 9's position 40, the frame   |          | is skipped at once and removed | group that loses frame sync, |
|      | boundary never comes, and link 4  |          | at the next frame boundary.    | and link 30 at               |
|      | overflows.                        |          |                                | ``LINK_CONFIG.M`` = 64 in    |
|      |                                   |          |                                | group 12 at M = 32, which    |
|      |                                   |          |                                | fails with TAG).             |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R4   | An AHB write 100 ns into a core   | high     | The core's reset state crosses | ``bridge`` (core reset in    |
|      | reset waits for an acknowledge    |          | into ``hclk`` as               | each core cycle of a         |
|      | that never comes, so no ERROR is  |          | ``core_ready``. Core accesses  | core-register write and of a |
|      | given. A core reset between the   |          | then get ERROR, the request in | read).                       |
|      | core's acknowledge and the fabric |          | progress is abandoned, and the |                              |
|      | seeing it makes the core apply    |          | fabric waits for the           |                              |
|      | the write a second time after     |          | acknowledge to be low.         |                              |
|      | release.                          |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R5   | With a two-flop release of        | medium   | ``hresetn`` is released        | ``resets`` (write, read and  |
|      | ``hresetn``, an address phase in  |          | synchronously by the system,   | ID read in the first cycle   |
|      | the first cycle after ``hresetn`` |          | as AMBA requires. It has no    | after ``hresetn`` rises).    |
|      | rises meets a slave still in      |          | release synchroniser and is    |                              |
|      | reset, which answers OKAY and     |          | timed with the AHB input       |                              |
|      | loses the write.                  |          | budget.                        |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R6   | The context table SRAM is not     | medium   | The top writes all 64 words    | Four-state run               |
|      | cleared by reset. Four-state      |          | after every core reset, before | ``tests/xcheck/run.sh``.     |
|      | simulation shows unknown          |          | the reader starts.             | ``resets`` and ``groups``    |
|      | membership after power-on, and a  |          |                                | (core reset in traffic, then |
|      | core reset in traffic keeps the   |          |                                | a new configuration) and     |
|      | old groups.                       |          |                                | ``minreset`` (random start   |
|      |                                   |          |                                | state).                      |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R7   | ``u_partition3``'s 156 interface  | high     | Narrower configuration and     | ``make route-trial-top`` on  |
|      | nets and the Metal4 and Metal5    |          | event buses (132 nets), an 80  | the top's RTL (trial global  |
|      | clock trunk against a 40 um P2/P3 |          | um strip, and every cell bus   | route without overflow at    |
|      | channel (83 Metal2 and 83 Metal4  |          | pin on the notch's west inner  | the top of the P2/P3 channel |
|      | tracks) and a 40 um strip (95     |          | edge. The partition's read     | and in the strip, after      |
|      | Metal3 and 71 free Metal5         |          | data leaves on its north edge  | placement with ideal         |
|      | tracks), about 100 usable tracks  |          | over the port column and its   | clocks). Floorplan and       |
|      | after derating.                   |          | other 68 ports within 70 um of | placement runs, section 13.  |
|      |                                   |          | the east edge's north end, so  |                              |
|      |                                   |          | ``u_partition3`` runs only 68  |                              |
|      |                                   |          | pins up the channel and opens  |                              |
|      |                                   |          | the read data onto the strip.  |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R8   | Rows of 3.78 um step 0.42 um      | medium   | Metal4 stripes under every     | ``make check-floorplan`` in  |
|      | against reserved Metal5 tracks    |          | TopMetal1 strap. Via4 and      | CI (no shape on a reserved   |
|      | every 1.68 um. Every fourth rail  |          | TopVia1 cuts stand only        | track in the placed          |
|      | lies within 0.21 um of a reserved |          | between reserved tracks.       | partition) and the           |
|      | track, and the 0.62 um Metal5 pad |          |                                | manufacturability report     |
|      | of a TopVia1 stack lands on it.   |          |                                | (IMARX specification,        |
|      |                                   |          |                                | section 10), which finds     |
|      |                                   |          |                                | none on the routed           |
|      |                                   |          |                                | partition. Grid and IR       |
|      |                                   |          |                                | checks of both levels at     |
|      |                                   |          |                                | sign-off, not run yet.       |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R9   | 52% over all free area (755,970   | medium   | Macros flush with the north    | ``make check-floorplan`` in  |
|      | um2, so 393,100 um2 of cells) is  |          | and south edges. Utilisation   | CI (utilisation by that      |
|      | about 70% in the logic band,      |          | is defined over the area that  | definition) and ``make       |
|      | because a quarter of that area    |          | can hold cells, and the band   | route-trial-partition`` (no  |
|      | (link column, margins behind and  |          | height is derived from the     | overflow).                   |
|      | beside the macros) holds no       |          | cell area at RTL freeze.       |                              |
|      | logic.                            |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R10  | The outline had no room for the   | medium   | The outline is restated with   | ``make floorplan-top``,      |
|      | 20 um margins (1.65 + 0.04 + 0.20 |          | margins of 40.32 um on every   | which stops on a channel     |
|      | + 0.04 + 1.65 + 0.04 + 1.65 =     |          | edge (now 5,512.80 x 3,717.84  | wider than 40 um, and ``make |
|      | 5.27 mm exactly), and P1 and P2   |          | um). The lower column between  | route-trial-top`` on the     |
|      | stood 0.28 mm apart. Link pins    |          | P1 and P2 is the top's own     | top's RTL (no overflow at    |
|      | could enter only at the 40 um     |          | placement region, and facing   | the mouth or in the          |
|      | mouth of the P0/P1 channel.       |          | partitions stay at most 40 um  | margins). Floorplan and      |
|      |                                   |          | apart. Links 4 to 7 of each    | placement runs, section 13.  |
|      |                                   |          | partition leave on its west    |                              |
|      |                                   |          | edge, so only 72 link wires    |                              |
|      |                                   |          | pass the mouth of the P0/P1    |                              |
|      |                                   |          | channel.                       |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+

2. Review of the revised plan
=============================

The changes that followed (the configuration crossing, overflow detection in the top, the
look-ahead limit and the starvation rule) were checked in the same way. The findings are listed
below.

+------+-----------------------------------+----------+--------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                            | Covered by                   |
+======+===================================+==========+================================+==============================+
| R11  | Group {A, B}. B's framer stops    | high     | STARVED rule. When the group   | ``failure`` (link 28 of {14, |
|      | delivering bytes, so B sees no    |          | waits for a member with no     | 21, 28} stops) and           |
|      | HEC error and stays in SYNC. The  |          | unread slot while another      | ``overflow`` (link 13 stuffs |
|      | group waits for B's next slot     |          | member holds 136 or more, the  | every frame while link 14    |
|      | without end, and A's ring reaches |          | waiting member fails and the   | leads by 128 cells).         |
|      | OVERFLOW, so the whole group is   |          | group goes on.                 |                              |
|      | lost.                             |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R12  | A full ring wraps in the          | high     | Overflow is detected in the    | ``overflow`` (``cell_ready`` |
|      | partition over its oldest unread  |          | top from WRITTEN events and    | held low until the rings     |
|      | slot. Words 1 to 6 change while   |          | read positions. The link is    | fill, OVERFLOW on link 6,    |
|      | word 0 still holds the old tag    |          | skipped at 145 unread slots,   | every delivered payload      |
|      | with the expected (F, k), so a    |          | before the writer can reach an | checked).                    |
|      | mixed cell passes the tag check   |          | unread slot.                   |                              |
|      | and is delivered.                 |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R13  | The data reads of a cell take the | high     | In cycles 1, 5, 9 and 13 of    | ``overflow`` (links 0 and 1  |
|      | seven even cycles of a window at  |          | each window no look-ahead goes | of bank 0), ``order`` (links |
|      | one bank, and look-ahead reads to |          | to the bank of the data reads, | 16 and 17 of one bank at M = |
|      | the same bank can take all seven  |          | which leaves the writer at     | 64) and ``model`` (links 0   |
|      | odd ones. The writer then gets no |          | least 4 of 14.                 | and 1).                      |
|      | cycle, while two links at one     |          |                                |                              |
|      | byte per cycle need 3.7 of 14.    |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R14  | A fabric reset during a           | high     | The held address and           | ``bridge`` (fabric reset in  |
|      | configuration write clears the    |          | write-data registers have no   | each ``hclk`` cycle of a     |
|      | held address and write data while |          | reset and are loaded only      | core-register write and of a |
|      | the core is still taking them.    |          | while the handshake is idle,   | read).                       |
|      | The core writes zero, or writes   |          | and the held read data only as |                              |
|      | another register. A request still |          | the acknowledge rises. After   |                              |
|      | high when the core leaves its own |          | its reset the core accepts a   |                              |
|      | reset is taken as new.            |          | request only once it has seen  |                              |
|      |                                   |          | it low.                        |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R15  | With configuration copies in both | medium   | Configuration lives only in    | ``resets`` (each reset alone |
|      | domains, a reset of one domain    |          | the core and is read back from | in traffic, configuration    |
|      | alone leaves the register bank    |          | there. A core reset clears it, | read back) and ``bridge``.   |
|      | and the core with different       |          | and ``core_ready`` stays low   |                              |
|      | configuration, and a read returns |          | until the context table has    |                              |
|      | a value that the core does not    |          | been written.                  |                              |
|      | use.                              |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+

3. Findings of the design work
==============================

Four faults were found after the reviews, one by the reference model, two by the trial route of
the top and one by a bench test of a join followed by a stall of the cell bus. They are listed
below.

+------+-----------------------------------+----------+--------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                            | Covered by                   |
+======+===================================+==========+================================+==============================+
| R16  | Group {A, B} at M = 32, B locking | high     | A link up to one frame behind  | Three reference model tests, |
|      | about 10 cells after A. The group |          | joins at the boundary. Its     | listed below the table, and  |
|      | crosses into F' as soon as A's    |          | read slot is its frame start's | ``order`` (link 25 joins one |
|      | (F' - 1, M - 1) is read, before B |          | slot plus M, not yet written,  | frame behind link 24 at M =  |
|      | has written (F', 0), so B never   |          | and its unread count starts at | 256 and loses no cell from   |
|      | holds (F', 0) at a boundary and   |          | zero or below. The group waits | frame 256 on).               |
|      | stays ADDING. Which link starts   |          | for it, and STARVED applies. A |                              |
|      | an empty group is a race, so a    |          | link further behind stays      |                              |
|      | delayed link is often left out.   |          | ADDING.                        |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R17  | The top registered every link     | medium   | Link pins go straight to the   | ``make route-trial-top`` on  |
|      | before its partition, so 72 flops |          | partitions' port registers,    | the top's RTL and ``make     |
|      | per partition stood between the   |          | which are the first stage of   | route-trial-partition``      |
|      | die pins and the partition's link |          | the link path, and the top has | (trial global route without  |
|      | pins. The top's trial route       |          | no link register. This removes | overflow at both levels).    |
|      | overflowed 810 times at the link  |          | 288 nets from the mouth of the | Floorplan and placement      |
|      | corners, and 40 overflows stayed  |          | P0/P1 channel. The mouth still | runs, section 13.            |
|      | at the west mouth of the P0/P1    |          | overflowed 133 times, because  |                              |
|      | channel after the link margins    |          | its 144 link wires met about   |                              |
|      | were widened to 40.32 um.         |          | 130 horizontal tracks, so      |                              |
|      |                                   |          | links 4 to 7 of each partition |                              |
|      |                                   |          | now leave on its west edge and |                              |
|      |                                   |          | come straight in from the      |                              |
|      |                                   |          | die's edge.                    |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R18  | Group {3, 12} at M = 32, link 12  | high     | The STARVED rule counts the    | ``overflow``, its            |
|      | joins 131 slots ahead of link 3.  |          | slots that the reader has not  | ``joinstall`` test (twelve   |
|      | The cell bus stalls for 2,300     |          | yet looked at, so the join     | joins of link 12 at 129 to   |
|      | cycles. With the queued moves,    |          | limit of 132 keeps its margin  | 131 slots ahead, each        |
|      | link 12's unread count reaches    |          | of 4 however many slots the    | followed by a stall of the   |
|      | 136 when the group next waits for |          | reader holds (specification,   | cell bus).                   |
|      | link 3, which fails with STARVED  |          | section 4.4).                  |                              |
|      | although it delivers.             |          |                                |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+
| R19  | With the reader's limits of 12    | high     | The upper part of T is 898.80  | The top's global route after |
|      | look-aheads and queued moves and  |          | um wide, and the notch 48.48   | the clock tree (record 48 of |
|      | 10 slots a link, 347 nets had     |          | um narrower, with the bounding | the route records, runs 73   |
|      | pins on both sides of the output  |          | box unchanged. The output      | to 75), and record 48's top, |
|      | buffer, which blocks Metal1 to    |          | buffer's pins face down,       | routed with no violation in  |
|      | Metal4 over 784.44 um of the      |          | towards the read-data          | the router's check (run 77), |
|      | 850.32 um upper part of T. The    |          | multiplexers and the cell bus  | whose sign-off failed on one |
|      | trial global route of the top     |          | stage, so that neither data    | LVS short.                   |
|      | ended with an overflow of 1,053   |          | path crosses its row           |                              |
|      | after 30 iterations.              |          | (specification, section 8.3).  |                              |
|      |                                   |          | With both, the top's global    |                              |
|      |                                   |          | route after the tree ended     |                              |
|      |                                   |          | with no overflow; with either  |                              |
|      |                                   |          | alone it overflowed.           |                              |
+------+-----------------------------------+----------+--------------------------------+------------------------------+

The model tests that cover R16 are ``test_lagging_link_joins_in_order`` (a link joins one frame
behind and every cell from its first frame is delivered in order),
``test_link_over_a_frame_behind_stays_adding`` and ``test_lagging_link_starved`` (a link joins
behind at M = 256 and fails with STARVED before its first slot arrives).

4. Status of the covering runs
==============================

On the RTL described in the specification, all twelve testbench runs of the sign-off pass
(``signoff run --only bench`` on the present revision), ``workload`` with 14.00 cycles per cell,
so the coverage that R2, R6, R13, R15 and R18 take from ``groups``, ``order``, ``resets``,
``minreset`` and ``overflow`` is in place. The routed layouts of record 44 (release 1.1) cover
R7, R10 and R17 with no global-route overflow at either level, and R8 with the sign-off grid and
IR checks and a manufacturability report of three zeros at both levels. Those layouts carry an
earlier RTL. Record 48, the layout of the present RTL, covers R7, R10, R17 and R19 with no
global-route overflow at either level and R8 with the same checks at both levels. Its
partition passed sign-off (run 76); its top failed on one LVS short (run 77), so the present
RTL has no signed-off layout.
