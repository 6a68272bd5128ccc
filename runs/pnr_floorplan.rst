..
   ===========================================================================
   pnr_floorplan.rst
   Floorplan and placement runs of both levels
   ===========================================================================

=====================================
Floorplan and placement runs
=====================================

1. Runs
=======

The partition was run on its RTL as synthesised by ``flow/synth/synth.tcl``
(17,124 cells, 5,503 flops, 395,623 um2 of standard cells before scan). The top
was run on the port stub of ``rtl/imarx.v`` (785 cells), synthesised by a
temporary Yosys script kept in ``build/`` because the top's RTL has not landed,
against the partition abstract of the same partition run. Both levels ran
through detailed placement and a trial global route, with the slow corner and
ideal clocks. No scan chain, clock tree, routing or sign-off check was run.

The final runs are listed below. Slack is from placement parasitics and ideal
clocks, so it is an estimate, and the top's figure comes from the stub.

===============  ========  ========  ========  ====  =========  ====  ===========
Level            Stage     WNS (ns)  TNS (ns)  Hold  Overflow   DRC   Core (um2)
===============  ========  ========  ========  ====  =========  ====  ===========
imarx_partition  placed    +1.61     0.00      n/r   0          n/r   3,132,699
imarx (stub)     placed    -0.39     -0.80     n/r   40         n/r   15,855,346
===============  ========  ========  ========  ====  =========  ====  ===========

The overflow column is the trial global route's total, and the top's core is
the area of its L. "n/r" marks a figure that was not run. ``make ci-flow``
takes the partition from synthesis through the floorplan check in about two
minutes on 8 threads.

2. Partition link column
========================

The first partition floorplan had a link column of 30.24 um. The trial route of
the port stub overflowed, all of it on link nets over the southern banks:

::

   Metal2          80802         20830           25.78%             0 /  1 /  7
   Metal3         132740         29713           22.38%             1 /  0 / 218
   Metal5         145045          8762            6.04%             2 /  0 / 749
   Total          549040         70065           12.76%             3 /  2 / 997
   ('Horizontal', 'south_bank', 'mid') 956      net:link_data[*] 1235

The 72 link wires climb the column on Metal2 and Metal4, but the Metal2
adjustment of 0.65, which models pin access in the band, leaves 2.5 tracks per
micron in a column that holds no cells, so GRT sent the excess sideways over the
banks on Metal5. A diagnostic route with Metal2 at 0.15 had no overflow, which
confirmed the cause. OpenROAD's region adjustment could not exempt the column:
with 0.0 or 0.10 it reported negative resource reductions (-4667%) and more
overflow. The column was widened to 40.32 um, which holds the 72 wires at the
band's adjustment, and the partition width kept at 1711.20 um by narrowing the
port column to 71.68 um.

The overflow before and after is listed below.

====================  =============  =============
Partition             Column 30.24   Column 40.32
====================  =============  =============
Trial route overflow  997 (stub)     0 (RTL)
====================  =============  =============

3. Top link entries and P2/P3 channel
=====================================

The first top floorplan had 20.16 um margins on every side and a 30.24 um P2/P3
channel (partition width 1720.80 um). Its trial route overflowed 3,127 times at
the Metal2 and Metal3 adjustments of the partition. The top's own cells fill a
few per cent of its rows, so the pin-access derating was dropped to 0.15 on
every layer, which left 532. With the link pins ordered after the partition
pins and the west pins on every Metal3 track, it read 810, nearly all on
``link_data`` at the corners where links enter:

::

   (3600, 100) 87 [('net:link_data*', 72), ...]
   (5400, 100) 70 [('net:link_data*', 57), ...]
   (100, 1800) 65 [('net:link_data*', 26), ...]

The top registers each link before its partition, so 72 flops a partition stand
between the die pins and the partition's link pins. A 20.16 um margin holds four
rows of them, which spread 125 um either side of the link column and bring 144
wires along the margin. The west and south margins were raised to 40.32 um, and
the row under the notch and the rows on the south edge were trimmed, because
pdngen drops a rail that stands half outside the die and left their cells'
supply pins open (PSM-0038). The overflow fell to 77, of which about 25 lay at
the top of the P2/P3 channel on ``u_partition3``'s interface. With the partition
width at 1711.20 um the channel is 39.84 um wide, and the last overflow of 40
lies at the west mouth of the P0/P1 channel.

The four top runs are listed below.

==========================  ===========  ===========  ===========  ===========
Setting                     Run 1        Run 2        Run 3        Run 4
==========================  ===========  ===========  ===========  ===========
Margins west, south (um)    20.16        20.16        40.32        40.32
P2/P3 channel (um)          30.24        30.24        30.24        39.84
Adjustment Metal2, Metal3   0.65, 0.50   0.15, 0.15   0.15, 0.15   0.15, 0.15
Trial route overflow        3,127        532          77           40
==========================  ===========  ===========  ===========  ===========

Between runs 2 and 3 the pin order and the every-track west pins were changed
first, on their own, and read 810, so they did not help; they were kept because
run 3 added the margins on top of them and their separate effect was not
measured again.

4. Polygonal die and supply straps
==================================

``initialize_floorplan`` accepts the L as a polygon and makes polygon-aware rows,
and pdngen, global placement, detailed placement and global routing ran on it.
``place_pins`` stops on it with ``vector::_M_range_check: __n (which is 31884)
>= this->size()``, with or without exclusions, so the top's pins are drawn by
script. pdngen stops each top strap 3.28 um short of a partition's TopMetal1 pin
and PSM then reported every partition unconnected (PSM-0039); the top bridges
each strap over the pin, after which both nets read "All shapes on net VDD are
connected".

5. Checks seen to fail
======================

``scripts/check_floorplan.tcl`` was run on two damaged copies of the placed
partition, and the flow on two damaged constraint files.

==========================================  ===============================================
Damage                                      Result
==========================================  ===============================================
``u_sram0`` turned to MY                    ``FAIL u_sram0.u_macro is MY, the north row needs R0``
VDD Metal5 shape at y 1060.0 to 1060.6      ``FAIL VDD Metal5 shape ... on a reserved track``
two padded cells moved together             ``FAIL ... stand less than a site apart``
``set_false_path`` on a missing pin         ``ERROR FLW-0001 ... 2 constraint lines match nothing``
output delays removed                       ``ERROR FLW-0002 87 unconstrained endpoints``
==========================================  ===============================================

6. Not run or not met
=====================

Scan insertion, the clock tree, detailed routing and sign-off were not run. The
top ran on its port stub, so its slack, cell area and the load on the strip and
the lower column are not those of the design. The partition's cell estimate
after scan and repair (564,238 um2) is 44% above the plan's 393,100 um2, so the
partition is 1.875 mm tall rather than 1.65 mm and the top 3.85 mm rather than
3.38 mm. The 40 remaining overflows at the P0/P1 channel mouth are open.

7. Scan insertion in the partition
==================================

The partition was run again from synthesis with scan. The floorplan stage
swaps each of the 5,426 ``sg13g2_dfrbpq_1`` flops for an ``sg13g2_sdfrbpq_1``
of the same name (``flow/scan/scan.tcl``), before the grid. The global
placement stage stitches four chains by location on ``scan_in[3:0]`` and
``scan_out[3:0]`` and writes ``build/imarx_partition/scan_chains.txt``, and the
detailed stage repairs and legalises with the padding rule, which every scan
flop (six signal pins) now takes.

The functional constraints hold ``scan_en`` at 0, and ``repair_design`` leaves
a constant net alone, so the first run left the enable as one net of 5,503
loads (5,426 flops and 77 clock gates):

::

   scan_en scan_en iterms 5503
   SCE nets: 1

With the enable freed for the whole placement stage, the timing-driven global
placement built a tree of ``sg13g2_buf_1`` ten levels deep, and the enable's
paths into SCE, which neither mode times (shift holds it at 1), set the slack:

::

   7.000    7.000 ^ input external delay
   ...
  12.913 ^ g_engine[1].u_ima_frame_tracker.frame_number[2]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
  -2.080   slack (VIOLATED)

The enable is now freed for ``repair_design`` alone and held at 0 again for
timing, which gave 1,015 buffers on 40 nets and the slack below.

The chain order was first taken in east-west bands of 25.2 um inside four
horizontal strips (99.6 mm of wire between flops at global placement). Order
along a Hilbert curve over the die gave 93.7 mm, and reversing runs of up to
24 flops where that shortens the chain gave 82.7 mm in 1.8 s (a window of 60
gave 80.4 mm in 5 s). On the top's port stub the same order took the top's
chains from 51.6 to 25.1 mm.

Synthesis leaves one tie-high cell for the RESET_B of every flop without a
reset (5,687 loads), and ``repair_design`` leaves a constant net alone. Its
slew at ``u_sram0`` A_BM[0] read 63 ns against 0.60, and on the top the same
kind of net (4,873 loads) stopped the trial route:

::

   [WARNING GRT-0281] Net _23304_ has a large fanout of 4873 terminals.
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (521, 268) usage=65535 limit=3400

``repair_tie_fanout`` gives every load a tie of its own: 6,263 cells and a
utilisation of 49.6% in the partition (its ``-max_fanout`` changed nothing).
The detailed stage now cuts each tie net into groups of loads that follow one
another along a Hilbert curve, with a tie at each group's centre. Groups of
eight left A_BM[0] at 0.60 ns (0.01 over); groups of six gave 1,043 ties and
a worst slew of 0.59 ns, at ``u_sram0`` A_REN.

The partition before and after scan is listed below.

===========================  ==============  ==============
Partition, placed            Before scan     With scan
===========================  ==============  ==============
Flops (scan)                 5,426 (0)       5,426 (5,426)
Chains and lengths           none            4: 1,356 to 1,357
Cells after legalisation     18,605          20,707
Utilisation of the rows      37.4%           46.1%
Padded cells                 1,651           7,077
WNS / TNS (ns)               +1.61 / 0       +1.47 / 0
Trial route overflow         0               0
Trial route wirelength (um)  n/r             2,038,730
``check_floorplan``          pass            pass
``signoff --early``          4 passed        4 passed
===========================  ==============  ==============

``make ci-flow`` took the partition from synthesis through the floorplan and
scan check in 1 min 33 s on 8 threads, detailed placement included (about
20 s).

8. Top on its RTL
=================

The top was synthesised from its RTL (28,335 cells, 4,795 flops, two SRAMs
and the four partitions) and run through both placement stages and the trial
route against the abstract of the scan partition above. Its 4,795 flops were
swapped and stitched into four core chains of 1,172 to 1,173 flops on
``scan_in/scan_out[19:16]`` and a fabric chain of 104 on ``[20]`` (85.7 mm of
wire). The RTL sends the links straight to the partitions, so the top holds
no link registers any more. While the RTL was still changing, three runs
read a trial route overflow of 146, 181 and 429, and the last is listed
below by area.

::

   Metal2          613154        161409           26.32%             0 /  3 / 163
   Metal3          742609        179322           24.15%             5 /  1 / 97
   Metal4          600086         50888            8.48%             0 /  1 / 154
   Total          2547430        426817           16.75%             7 /  7 / 429

======================================  ========  ==========================================
Area                                    Overflow  Nets
======================================  ========  ==========================================
P0/P1 channel, west mouth               132       ``link_data``, ``link_valid`` of links 0-15
P2/P3 channel, top                      93        ``u_partition3`` interface (``rd_data``,
                                                  ``cfg_rdata``, ``evt_*``)
T, reader band (y about 2400)           204       context table data, reader selects
======================================  ========  ==========================================

The P0/P1 mouth overflows without the link registers. All 144 link wires of
P0 and P1 enter the 38.64 um channel through its west mouth, where Metal3
and Metal5 give about 130 horizontal tracks at the adjustment of 0.15 (Metal5
less its reserved quarter and its stripes). Splitting each partition's link
pins between its south and west edges at the link column's corner would let
half of them enter from the west margin. At the top of the P2/P3 channel,
``u_partition3`` (MY) has its interface pins facing the channel, and about 200
nets climb 39.84 um of channel (about 140 vertical tracks on Metal2 and
Metal4) to the strip. The reader band between the two SRAMs read 37 in the
second run and 204 in the last, after the RTL had changed.

The worst slack is -3.89 ns (TNS -958.92 ns), and all 320 failing endpoints
are partition inputs. The partition's timing view gives ``core_clk`` a clock
tree path of 8.91 to 11.58 ns, the placement estimate of its unbuffered clock
net (2,883 sinks, 8.2 pF), so an input such as ``link_data[17]`` must arrive
1.09 ns after the edge. The worst path inside the top has +0.83 ns. The
interface slack needs a partition view from after its clock tree. Pictures:
``runs/top_place.png`` (chains after global placement, fabric chain in red)
and ``runs/top_place_t.png``.

9. Content stamps
=================

Each stage now depends on a stamp (``build/<design>/stamps/<stage>``) that holds
the digest of its input files, its settings, the tool version and the stamp of
the stage before, and is rewritten only when that digest changes
(``scripts/content_stamp.sh``). A second record, written when the stage
finishes, lets a stamp take its target's date when its inputs are those the
target was built from, so a copy of ``build/`` with dates in any order is
still current. In a copy of the repository with ``build/imarx_partition``
copied (new dates), then with every source touched, then with every database
and every stamp touched in turn:

::

   $ make -n place-partition
   make: Nothing to be done for 'place-partition'.

With ``byte_valid`` changed in ``rtl/imarx_link_input.v`` of that copy,
``make -n ci-flow`` listed synthesis, floorplan, grid, both placement stages
and the check, and ``make ci-flow`` then rebuilt all of them and passed.

10. Checks seen to fail
=======================

The chain check of ``scripts/check_floorplan.tcl`` was run on three damaged
copies of the placed partition.

===========================================  =========================================================
Damage                                       Result
===========================================  =========================================================
one chain flop turned back to dfrbpq_1       ``FAIL ... (sg13g2_dfrbpq_1) is not a scan flop``,
                                             ``FAIL chain 2: 0 successors after ...``
chain 0 cut after 1,001 flops, one flop      ``FAIL chain lengths 1001 1357 1356 1357 differ by more than 10%``,
clocked from ``test_mode``                   ``FAIL chain 1 (core_clk): ... is clocked from test_mode``
last flop renamed ``u_fake_sync.stage1``     ``FAIL chain 3 ends on the synchroniser first stage u_fake_sync.stage1``
===========================================  =========================================================

A constraint file with two unmatched lines stopped ``make ci-flow`` at the
floorplan with ``ERROR FLW-0001``, and the log's end was printed.

11. Not run or not met
======================

Shift timing and hold on the chains were not checked, since the flow times
the functional mode only, and the chain ends are not placed near the scan
ports. The top's chains were not checked by ``check_floorplan`` (it reads the
partition). The top's overflow of 429 and its interface slack are open; the
partition's utilisation before the clock tree is 46.1% against the 52% it
was sized for.

12. Partition timing view at placement
======================================

The top is placed with ideal clocks, so the partition's timing view used
there must also take its clock as ideal. ``write_timing_model`` in this
OpenROAD build times the arcs from the clock as the SDC gives it (ideal), but
adds ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk``
from the unbuilt tree all the same. The same partition database gave:

=====================  ============================  ============================
View of ``core_clk``   Setup of ``link_data[17]``    Clock tree path (min, max)
=====================  ============================  ============================
Ideal (the SDC)        1.27 ns                       8.91, 11.58 ns
Propagated             -8.21 ns                      8.91, 11.58 ns
=====================  ============================  ============================

The top subtracts the tree path from every input's required time, so with the
ideal constraint the link inputs had to arrive 1.09 ns after the edge:

::

   11.275 ^ u_partition0/core_clk (imarx_partition)
   -8.913    2.362   macro clock tree delay
   -1.275    1.087   library setup time
   -3.889   slack (VIOLATED)

``flow/imarx_partition/abstract.tcl`` now writes each corner's view in its
own session from the placed partition, stops if a clock is propagated
(``FLW-0006``), removes the two tree-path arcs and stops if one is left
(``FLW-0007``). A view with the partition's insertion delay needs its built
tree. With the new view and the floorplan otherwise unchanged, the top's
placement read:

=====================================  ==================  ==================
Top, placed (slow corner)              Old view            Ideal-clock view
=====================================  ==================  ==================
WNS / TNS (ns)                         -3.89 / -958.92     +1.15 / 0.00
Failing endpoints                      320                 0
Worst partition input (ns)             -3.89               +4.91
=====================================  ==================  ==================

The worst path was then inside the top, from
``u_group_reader.candidate_group[1]`` through 19 cells to the group state
machine (+1.15 ns), and no path needs pipelining at this stage. Hold is not
repaired before the tree and read -0.42 ns.

13. Channel congestion of the top
=================================

The trial route with the ideal-clock view overflowed 349 times, in three
places. At the west mouth of the P0/P1 channel (133) all 144 link wires of P0
and P1 entered a channel that holds about 130 horizontal tracks. At the top
of the P2/P3 channel (86) ``u_partition3`` (MY) faced all its 132 interface
pins to the channel. The third place was the context table's row (126, with
204 in the run before): the table stood 121 um above the output buffer with
its pins down, but the top's logic needs about 1 mm2 at the placement
density and the band between the SRAMs holds 0.1 mm2, so the placer put
most of it north of the table:

::

   cells north of the table   25,582 unnamed, u_group_reader 2,678, u_group_fsm 757
   cells south of the table    3,061 unnamed, u_group_reader 687, u_output_buffer 300
   nets crossing the table's row inside T: 431

Those nets are the table's own data and address, the writes to the output
buffer, and the interfaces of P1 to P3, which enter T from the south. Only
the 48.7 and 55.8 um gaps beside the table and TopMetal1 over it could carry
them.

The fixes, in the order they were run, were:

- Partition pins (both levels from the partition floorplan on). Links 0 to 3
  stay on the south edge in the link column and links 4 to 7 move to the west
  edge, 2 to 30 um from its south end. ``rd_data`` moves to the north edge
  over the port column, and the other 68 ports keep the north end of the
  east edge, now its top 70 um. The top's pin script takes the pin sides from
  the partition instances: a link pin on a partition's outer edge gets a die
  pin straight across from it, and the rest form one row at the P0/P1 mouth
  or under the south-east corner of P2 and P3.
- Context table at the north end of T (R0, pins down, flush with P0's north
  edge), so that the logic lies between the two SRAMs.
- Table against the notch, which leaves 94 um between P0 and the table for
  P0's interface.
- Margins of 40.32 um on every edge. The north margin now takes P0's 64
  ``rd_data`` pins and the east margin P3's links 4 to 7, and at 20.16 um
  both overflowed at those corners. The die grows to 5512.80 x 3869.04 um
  (core 15,948,814 um2, +0.6%).

The runs are listed below, by area. The breakdown is read from the
congestion report and may differ from the router's total by one.

=========================  =====  =====  =====  =====  =====
Area                       Run 1  Run 2  Run 3  Run 4  Nets
=========================  =====  =====  =====  =====  =====
P0/P1 channel, west mouth  133    0      0      0      links 0-15
P2/P3 channel, top         86     0      0      0      P3 interface
T, table row               126    0      0      0      table, reader
T, north margin            0      10     3      0      AHB, scan
P0, north-east corner      0      90     50     0      P0 ``rd_data``
P3, south-east corner      0      2      6      0      links 28-31
Total (router)             349    102    60     0
WNS (ns)                   +1.15  +1.26  +1.69  +1.57
=========================  =====  =====  =====  =====  =====

Run 1 is the floorplan of section 8 with the ideal-clock view, run 2 adds the
pins and moves the table to the north end, run 3 moves the table against the
notch and run 4 widens the margins. The partition with the new pins still
routes without overflow and keeps WNS +1.47 ns. The top's route then read:

::

   Metal2          635640        158739           24.97%             0 /  0 /  0
   Metal3          767901        158315           20.62%             0 /  0 /  0
   Total          2637669        400858           15.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3697329 um

against 3,927,355 um in section 8. The worst path is now inside the group
state machine, from ``u_group_fsm.dirty[2]`` through 16 cells to
``u_group_fsm.background_record[9]`` (+1.57 ns), the worst partition input
has +4.91 ns, and no slew or capacitance limit is broken. The global router
writes its congestion report only when something overflows, so the make
rule now removes the old report first and writes "no congestion" after a
clean route. Pictures: ``runs/top_congestion.png`` (run 1 before and
run 4 after, routing heat map), ``runs/top_place.png`` (chains after global
placement) and ``runs/top_place_t.png``.

14. Scan chains of the top
==========================

The chain section of ``scripts/check_floorplan.tcl`` is now
``scripts/check_chains.tcl``, which the floorplan check sources for the
partition and ``make check-chains-top`` runs on the top. Chain lengths are
compared within each clock domain, because the fabric chain holds 104
flops. The top's five chains pass (1,172 to 1,173 flops on chains 16 to 19,
104 on chain 20). The target is not part of ``make ci-flow``, since the
top's synthesis and placement would add about six minutes to it.

15. Checks seen to fail
=======================

The new checks were run on damaged inputs.

==============================================  ==========================================================
Damage                                          Result
==============================================  ==========================================================
abstract with the clock propagated              ``ERROR FLW-0006 core_clk is propagated; the placement
                                                view needs an ideal clock``
abstract removing the min arc only              ``ERROR FLW-0007 a clock tree path is left in ...``
``rd_data[0]`` east, ``link_data[40]`` south    ``FAIL pin link_data[40] is not at the south end of the
                                                west edge``, ``FAIL pin rd_data[0] is not on the north
                                                edge over the port column``
top: chain 17 cut after 500 flops               ``FAIL chain 17: 0 successors after ...``,
                                                ``FAIL 4 chains traced from scan_in to scan_out, 5
                                                expected``, ``FAIL 4122 of 4795 flops are on a chain``
==============================================  ==========================================================

16. Not run or not met
======================

The partition's clock tree was not built, so the view with its insertion
delay, and the top's interface slack against it, are open. Hold was not
repaired at either level (the top reads -0.61 ns before the tree). The
interface paths were timed at the slow corner only, and all figures come from
placement parasitics and a trial global route. The top's chains are not
checked in CI.

17. Top after the reader's in-order finish
==========================================

The group reader was changed to finish each link's slots in the order they
were looked at, and to expire a stopped link's frame-start record (both found
by the Murphi models). The top was synthesised and placed again on the
floorplan of section 13 (commit 82d1fb1). Synthesis read 30,483 cells and
5,052 flops (28,335 and 4,795 before). The worst path now runs from the
reader's window counter through the per-link subtract of a finished run to
``u_group_reader.g_link[26].unread[9]``, 16 cells deep:

::

   Startpoint: u_group_reader.window[2]$_SDFF_PP0_
   Endpoint: u_group_reader.g_link[26].unread[9]$_SDFFE_PN0P_
   worst slack max 0.65
   tns max 0.00
   Total          2637669        413753           15.69%             0 /  0 /  0

The figures before and after are listed below (estimates, ideal clocks).

====================  =============  =============
Top, placed           Before (13)    After
====================  =============  =============
Cells (synthesis)     28,335         30,483
WNS / TNS (ns)        +1.57 / 0.00   +0.65 / 0.00
Trial route overflow  0              0
Wirelength (um)       3,697,329      3,840,076
====================  =============  =============

The slack stays within the placement target (WNS at least -0.58 ns). The
subtract takes an 8-bit amount now, since a run of dropped slots finishes
with its user cell, and it is the first place to look when the tree and
routing take the margin.
