..
   ===========================================================================
   pnr_route.rst
   Clock tree, routing and ECO runs of both levels
   ===========================================================================

=====================================
Clock tree, routing and ECO runs
=====================================

The runs below continue the numbering of ``pnr_floorplan.rst``. Every stage runs at eight
threads (``THREADS = 8``), and slack comes from the flow's own estimates or extraction unless
a sign-off run is named.

18. Partition clock tree
========================

The partition's tree was built from ``build/imarx_partition/3_dplace.odb`` by
``flow/common/cts.tcl``: leaves of eight (the kit's fanout limit), buffers every 100 um,
``sg13g2_buf_16`` at the root, trunk nets on Metal4 and Metal5 only, and the clock pin moved to
Metal5 on the east edge, halfway between two reserved tracks. The tree builder made a
register tree of 2,802 sinks, 13 to 14 buffers deep, a macro tree for the four SRAMs and 77
clock gates, and one tree below each gate.

The first tree clocked every SRAM after its capture registers, against the rule of the plan's
read pipeline. The tree builder balanced the macro tree against the mean of all registers
with a chain of nine delay buffers, while the capture registers stand behind the shallower
gated branch of ``u_capture_gate``:

::

   2.33 ^ u_sram0.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
  13.70 ^ u_bank_port0.capture[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)     (11.625 + 2.07)

Each SRAM's clock pin is now moved past its chain onto the leaf buffer that feeds it, and the
28 buffers left without loads are removed (``pull_macro_clocks`` in ``flow/lib/clock.tcl``).
The figures before and after are listed below (slow corner, placement parasitics).

=================================  ==================  ==================
SRAM clock against capture         Tree builder        Chain removed
=================================  ==================  ==================
``u_sram0``                        2.33 / 2.07 ns      1.42 / 2.06 ns
``u_sram3``                        not reported        2.03 / 2.15 ns
SRAMs clocked after capture        4                   0
Setup WNS after repair             .                   +1.70 ns
Hold WNS after repair              .                   +0.02 ns (74 buffers)
=================================  ==================  ==================

The skew over all registers is 1.6 to 2.0 ns, between the deepest ungated leaves and the
registers behind the clock gates. It is not yet balanced further, and sign-off's check that
port registers stand within 500 ps of the mean passed on this tree (record 20).

19. Partition routing
=====================

Global routing (``flow/common/groute.tcl``) put a diode beside each of the 112 input pins, ran
with the adjustments of section 13 and ended with no overflow. Repair on global-route
parasitics added 12 hold buffers, and antenna repair 137 diodes and 68 jumpers. Fill cells
without decap go in before detailed routing. Detailed routing (``flow/common/droute.tcl``)
took 4.5 minutes and ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1688722 um.
   [INFO ANT-0002] Found 10 net violations.

Diodes added after detailed routing were legalised without the padding at first, which left
one padding failure (``DPL-0011``), and then into rows already full of fill
(``DPL-0036``). Antenna repair after routing now takes the fill out, legalises only the new
diodes with every other cell locked, routes again and puts the fill back. One violation is
left on ``clknet_6_62_0_core_clk_regs`` at ``u_partition_regs.request_valid``, a clock net
that drives both leaf buffers and two flops (Metal2 ratio 334, at most 200).

20. Partition sign-off before the ECO
=====================================

The sign-off groups logic, timing, layout and decks were run on this routed partition
(``--out build/signoff/imarx_partition.pre``). LVS, routing, grid, placement, clocks,
constraints and exceptions passed. The misses are listed below.

=======================  ==================================================================
Check                    Miss and cause
=======================  ==================================================================
rtl, structure, equiv    Yosys stops on the netlist: each tie net split at placement
                         carries its tie cell's name, which Verilog cannot hold
parasitics               the same 1,043 tie nets lose their parasitics in the SPEF
antenna                  the one clock-net violation of record 19
electrical               104 ports meet logic with no buffer, four SRAM input slews of
                         0.64 ns (at most 0.595), 365 fF on a scan output's flop
slack                    hold -0.057 ns at the fast corner on 17 link input ports
=======================  ==================================================================

21. Partition ECO on the routed database
========================================

The first ECO stage (``flow/common/eco.tcl``) renamed the 1,043 tie nets, extracted the
routed block, buffered every switching port (109 inputs, 91 outputs) and repaired hold on the
extracted wires. Three attempts failed:

- with every other cell locked, an incremental global route of the cut nets had not ended
  after 20 minutes;
- routed again from scratch on that placement, global routing overflowed 5,210 times over
  ``u_sram1``, and still 1,383 times with every cell free to move;
- the diodes put beside the input pins were legalised up to 757 um away in the crowded port
  column, and their port nets ran across the SRAM.

Extraction inside the flow had also annotated only the slow corner, which read hold at the
fast corner at -0.25 ns on 323 endpoints, against -0.057 ns on 17 in sign-off. The extracted
parasitics are now written and read back, which annotates both corners.

22. Partition with port buffers from placement
==============================================

The port buffers moved to placement (``buffer_ports`` before repair, as the top already
had), the tie nets are named apart from their cells where they are made, the pin diodes were
dropped (the LEF's antenna values let the top protect the pins), and hold keeps 0.10 ns of
margin before routing. The top of the port column then overflowed at the placer's
adjustments:

::

   Total          779248        236365           30.33%            10 / 10 / 1054

It holds the 64 read-data output registers next to their pins on the north edge, their 64
output buffers, the input buffers of the east edge and the wires from the bank selects 620 um
below. The router now has adjustments of its own (Metal2 0.45, Metal3 0.30, Metal4 and
Metal5 0.10), at which global routing ends with no overflow, and the detailed route with no
violation. The ECO stage now only repairs slew, capacitance and hold on the extracted
block, and routes the block again when it adds a cell. The figures of this run are listed
below (flow extraction, nominal RC, slow and fast corners).

=====================================  ==================
Item                                   Run 22
=====================================  ==================
Hold buffers (tree, global route)      435, 19
Diodes, jumpers (global route)         117, 96
Router violations, antenna violations  0, 0
Setup WNS, hold WNS                    +1.72 ns, +0.02 ns
Wire length                            1,678,279 um
SRAMs clocked after capture            0
=====================================  ==================

Sign-off on this partition (``build/signoff/imarx_partition``, first groups) passed slack in
every mode and corner, antenna, grid, placement, parasitics and equivalence. It found three
SRAM input slews of up to 0.636 ns (at most 0.595) and 324 fF on a scan output's flop (at
most 300) at the slow corner, where it reads 12% more wire capacitance than the flow's
extraction, and two ports with no load or a constant value that the specification states
(``cfg_wdata[7:4]``, ``evt_code[2]``), now listed with their reasons. The ECO's repair of
slew and capacitance now keeps a 15% margin.

The manufacturability report on this database reads 3,162.41 um of clock trunk wire off
Metal4 and Metal5 in 656 segments (759.18 um of it pin access inside the buffers' own
cells), no padding violation and no shape on a reserved Metal5 track. The detailed router
takes Metal2 and Metal3 for pin access and short jogs within the pins' routing cells, which
the global router's layer range for clock nets does not bind. This figure is not met.

23. Top clock tree and global route
===================================

The top was placed again on the views of record 22, with a buffer at every switching port
(350 inputs, 122 outputs), and its tree built by ``flow/imarx/cts.tcl``: a register tree of
4,948 sinks, 13 to 14 buffers deep, a macro tree for the four partitions' clock pins and the
two SRAMs, balanced with 21 delay buffers against the partitions' insertion delay, and a tree
of 104 sinks for ``hclk``. A first try left the top's SRAM clock pins on the end of the macro
tree after its delay chain was removed, which read 4.84 ns of slew at the context table's
clock pin and -1.57 ns of setup into it. Each SRAM now moves onto the branch of its first
capture register and up the tree until it is clocked no later than the earliest one:

::

   round 1: u_context_table.u_sram.u_macro 0.343 ns late, raised to clknet_6_57_0_core_clk_regs
   round 3: u_context_table.u_sram.u_macro 0.070 ns late, raised to clknet_4_14_0_core_clk_regs
   macro clock u_context_table.u_sram.u_macro    4.058 ns, earliest of  24 capture registers  4.058 ns
   macro clock u_output_buffer.u_sram.u_macro    3.992 ns, earliest of  64 capture registers  4.080 ns

After setup and hold repair the top reads setup +0.86 ns and hold +0.09 ns (placement
parasitics), and the context table's clock stands 1 ps after its earliest capture register,
which the next tree must keep to zero with a margin. Repair added 1,535 hold buffers. Over
1,200 of them sit on the link inputs, which go straight from the die's edge into the
partitions: the inputs' minimum delay counts from the top's mean clock arrival, and the
partitions' input registers are clocked later than that mean at the fast corner, because the
tree balances the partitions' insertion delay at the slow corner.

Global routing then overflowed, and detailed routing was not started:

::

   Total          2637670        622843           23.61%             4 /  6 / 1067

Of the 716 overflowing gcells, 336 lie where the P0/P1 channel meets the top's lower column and
T (x from 1.6 to 2.8 mm, y from 2.0 to 2.4 mm), which carries both partitions' interfaces, and
233 at the channel's mouth on the west edge, where the link pins, their port buffers and the
link inputs' hold buffers stand together. The trial route of run 10 had neither the port
buffers nor the hold buffers and did not overflow. The next run must move the hold delay of
the link inputs away from the mouth, or remove its cause by clocking the partitions' pins so
that their input registers meet the top's mean arrival at the fast corner too, before the top
can be routed.

24. Partition ECO for slew and capacitance
==========================================

The flow's repair judges slew and capacitance on its own wire estimates, and its nominal
extraction reads 12% less wire capacitance than sign-off's slow corner, so the misses of
record 22 were not seen inside the flow. The ECO stage now scales the extracted wires by 1.2,
holds register outputs to 250 fF, and gives the driver of each violation the next drive
strength of its cell, or a buffer beside the load pin where the cell has none
(``insert_buffer`` stopped with a segmentation fault there, so the buffer is made in odb). On
this partition it found four SRAM input pins:

::

   u_sram1.u_macro/A_DIN[26]               0.60    0.72   -0.13 (VIOLATED)
   u_sram0.u_macro/A_MEN                   0.60    0.65   -0.06 (VIOLATED)
   buffered u_sram1.u_macro/A_DIN[26]
   resized _22593_ from sg13g2_nand2_1 to sg13g2_nand2_2

It found no register output over 250 fF, so the 324 fF that sign-off read on the last flop of
scan chain 1 rests on sign-off's own extraction. The block was then routed again with no
router or antenna violation (168 diodes in all), and reads setup +1.72 ns and hold +0.04 ns
(flow extraction). The manufacturability report reads 2,678.55 um of trunk wire off Metal4
and Metal5 in 652 segments, no padding violation and no shape on a reserved track. Every SRAM
is clocked 0.14 to 0.66 ns ahead of its earliest capture register.

A diode that the antenna loop of this stage moved after it had been routed was left open on
``scan_en`` (sign-off's routing check: ``ANTENNA_33/A ... does not reach port scan_en``). The
loop now moves only the diodes of its own round, and the stage was run again with the same
figures.

The whole sign-off run on this partition (``signoff run --record``, flow of commit bbcd68f)
ends with ``SIGNOFF PASS imarx_partition: 28 passed``, DRC and LVS included, with setup
+1.716 ns, hold +0.018 ns, 49.1 mW on the workload and 1,678,310 um of wire; its figures are
in ``runs/signoff.csv``.

25. Top clock branches to the partitions
========================================

Record 23 traced the link inputs' hold buffers to the partitions' clock. Its tree (placement
parasitics, fast corner) fed ``u_partition0/core_clk`` through a wire of 1.9 mm from its last
buffer, with 1.22 ns of wire delay and 2.33 ns of slew at the pin, and the macro tree's root
through another 1.9 mm wire (1.17 ns). Wire delay barely changes between corners while cell
delay halves, so with insertion balanced at the slow corner the partitions were clocked about
1 ns after the top's registers at the fast corner, and the link inputs needed about 1.2 ns of
hold delay each.

``flow/imarx/cts.tcl`` now detaches the four partitions' clock pins before the tree is built
and feeds each from the clock port's buffer by a branch of its own: ``sg13g2_buf_16`` at most
450 um apart along a path through the top's rows (the north strip, the rows between P0 and the
SRAMs, the strip above P2 and the P2/P3 channel for P3), the last one 20 um off the pin. The
branches are then padded, or the register tree's root is delayed, until each partition's
registers meet the top's registers at their mean arrival at the slow corner. The partitions'
own mean arrival from the pin comes from the routed partition, one corner a session
(``flow/imarx_partition/latency.tcl``: 2.1925 ns slow, 1.0327 ns fast over 5,426 registers);
the timing view's earliest clock tree path (1.24 ns slow) is an SRAM. The first round and the
result:

::

   branch to u_partition1/core_clk: 4140 um, 11 buffers
   balance round 1: top register mean slow 2.120 fast 0.980 ns
     u_partition1   registers +1.827 ns (slow) +0.875 ns (fast) against the top's mean
     register root delayed by 21 buffers
   after repair: top register mean slow 4.100 fast 1.862 ns
     u_partition0   registers -0.000 ns (slow) +0.019 ns (fast) against the top's mean
     u_partition1   registers +0.032 ns (slow) +0.075 ns (fast) against the top's mean
     u_partition2   registers +0.061 ns (slow) +0.075 ns (fast) against the top's mean
     u_partition3   registers +0.057 ns (slow) +0.090 ns (fast) against the top's mean

The branches of 4.1 and 4.4 mm take about 1.8 ns at the slow corner, so the register tree's
root carries 21 buffers of delay (0.095 ns each at the slow corner), and P0's short branch 14
of padding. Each is a buffer with a short wire, so the balance holds within 0.09 ns at the fast
corner.

A first run of this tree read hold -0.15 ns after global routing on scan paths in the group
reader: the leaf buffer ``clkbuf_leaf_337`` stood 380 um north of its eight registers, with
0.26 pF and 0.46 ns of slew at the fast corner. The tree builder's obstruction-aware mode had
moved 495 of 655 leaf buffers more than 100 um from their sinks' centre (up to 800 um, to the
west and north edges of T); with ``-no_obstruction_aware`` the farthest stands 14 um off (same
placement, same settings otherwise). The SRAM raise loop's lateness also floored at zero, so a
margin moved the SRAMs six levels up; it now takes the true lateness and keeps 30 ps.

Result (commit 524c0cf, placement parasitics after the tree): setup +0.70 ns, hold +0.09 ns,
27 hold buffers (1,535 in record 23); the context table clocked 0.076 ns and the output buffer
0.083 ns ahead of their earliest capture registers. Global route: overflow 0 (1,067 in
record 23), 3,934,108 um; after repair on global-route parasitics setup +0.22 ns and hold
+0.08 ns, 5 hold buffers, 63 diodes.

26. Top detailed route
======================

With the branch clock tree of record 25 the top routed globally without overflow, and the
first detailed route then stalled over the two SRAMs: 26,525 violations after the first
iteration, 883 after the fifth and 688 after the tenth, every one of them inside the boxes of
the output buffer and the context table, at 2.5 minutes an iteration. Of those 688, 368 were
shorts between signal wires on Metal4 and the SRAMs' Metal4 supply pins, and the rest spacing
and shorts on Metal4, Metal5 and TopMetal1 where the wires crowded. The run was stopped, and
three causes were found in the database:

- ``split_tie_nets`` puts the tie of each group at the centre of its loads' cells, which for an
  SRAM's tied pins is the SRAM's centre, and legalisation took many of them to the far side of
  the output buffer, whose pins face up: 252 of its 348 pin nets reached cells below it, 192 of
  them ties of ``A_BIST_DIN``, ``A_BM`` and ``A_BIST_BM``. A tie whose loads are all pins of
  one macro now goes beside those pins (``flow/imarx/place.tcl``; 72 moved, and 60 nets below
  remain, functional write and read data).
- The fabric pins on the north edge had their port buffers above the context table, whose pins
  face down, and their wires crossed it (``net13072``: guide on TopMetal1 over the table, wire
  on Metal4 inside it). These pins now stand on the notch's west edge around y = 3,400 um,
  facing T's AHB logic; only the clocks stay on the north edge.
- Global routing counted more room on Metal5 and TopMetal1 over the SRAMs than the detailed
  router found between the supply stripes, the reserved Metal5 tracks and the via stacks, and
  the router then pushed wires onto Metal4 between the SRAMs' supply pins. Metal4 over each
  SRAM is now a routing obstruction (``flow/imarx/pdn.tcl``), and the top's global routing
  keeps 0.40 of Metal5 and 0.50 of TopMetal1 in reserve (its TopMetal1 use fell from 12,258 to
  4,072 units).

With the first two alone (obstruction and ties) the route still held 342 violations after ten
iterations, about 110 over the context table and the rest over the output buffer. With all
three, global route overflow 0 and 3,873,254 um; after repair setup +0.03 ns and hold +0.09 ns
(global-route parasitics), 46 hold buffers after the tree and 19 after global routing, 36
diodes. Detailed route: 26,271 violations after the first iteration, 416 after the fourth and
0 after the fifth; one antenna round added 21 diodes and routed again to 0 router violations,
and 8 nets still broke an antenna rule at the end of the stage. The top's detailed routing is
limited to 20 iterations (``flow/imarx/setup.tcl``); this route did not reach the limit.

27. Sign-off of the routed top, before its ECO
==============================================

The ECO stage of record 26's database took up every signal wire and routed the block again,
as it does whenever it adds a cell (here one buffer on ``A_DOUT[20]`` and 13 larger drivers
for slew and capacitance at 1.2 x RC, and 9 hold buffers). Its detailed route fell to 69
violations in eight iterations and then ran one worker thread on the same tiles for over 30
minutes; it was stopped. The routed database of record 26 was therefore written out by
``flow/common/final.tcl`` with its input changed to ``5_route.odb`` by hand (flow setup +0.41
ns, hold +0.06 ns on its own extraction), streamed to GDS with the command of ``make
gds-top``, and judged by ``signoff run --only logic,layout,timing,levels`` and ``--only lvs``.
DRC was not run.

That run found three faults of the flow, each now fixed in the repository:

- the clock branches' nets had the names of the buffers that drive them
  (``branch_u_partition0_0``), which Yosys refuses, so equivalence, RTL, structure, crossings,
  power and IR could not run, and sign-off found no parasitics on those 79 nets.
  ``flow/imarx/cts.tcl`` now appends ``_net``; the run below renamed them in the database by a
  one-off script, which the next build of the flow replaces.
- the GDS placed the three mirrored partitions off by their width or height: the stream script
  read the partition's LEF, a relative path, from the DEF's folder, found no macro and made
  zero-size ones. The Makefile now gives that path whole; the GDS was streamed again and the
  partitions checked in place.
- ``htrans[0]`` is unread (only NONSEQ and SEQ start a transfer, which ``htrans[1]`` alone tells
  apart); it is listed under ``[[allow]]`` with that reason.

With the nets renamed, sign-off passes equivalence, RTL, structure, crossings, placement,
macros, grid, power (241.5 mW on the workload at the typical corner, 200.4 mW of it in the
SRAMs and partitions), IR (0.20% on VSS, at most 1%), corners, parasitics, clocks (port skew
0.105 ns at most, clock pin slew 76 ps), SDC, constrained, exceptions and levels. Open:

::

   slack       setup -0.2039 ns func slow, u_group_fsm.g_link[28].state[1] to
               u_group_reader.g_link[26].unread[9]; 7 of 10,627 endpoints, 0.789 ns in all
               (an o21ai_1 driving 135 fF with 2.02 ns of slew); hold +0.035 ns
   electrical  9 pins over their slew limit (diodes on one net, 2.909 ns of 2.507), 7 over
               their capacitance (place13173/X 1,259 fF of 1,200; rd_valid[3]/Q 349 fF of 300;
               the output buffer's A_DOUT[20] 86 fF of 64)
   routing     1 short on TopMetal1 over the output buffer (net13171, net13225)
   antenna     8 nets (ratio up to 532.79 on cfg_rdata[25], at most 200)

LVS (``--only lvs``, on the GDS streamed again with the partitions in place; 1,030 s) passes 11
of its 12 items with the partitions and the SRAMs as black boxes; the one miss is the same
short between ``net13225`` and ``net13171``.

The ECO's own report had flagged the same slew and capacitance pins; it buffers only the first
over-loaded pin of an SRAM, since it keeps a list of the drivers it has handled, so
``A_DOUT[17]``, ``[45]``, ``[48]``, ``[7]`` and ``[47]`` would have stayed over 64 fF at 1.2 x RC
even had it ended. Figures of this run: die 21,329,244 um2 (the L's bounding box), standard
cells 674,703 um2, 3,089,075 um of wire, all levels 98,826 cells.

The own checks ran on the same database (``scripts/signoff.sh --own``, results in
``runs/own_checks.csv``): the scan shift simulation passes through all 21 chains of the final
netlists (the partitions' 16 of 1,356 or 1,357 flops, the top's four core chains of 1,237 and
its fabric chain of 104); the manufacturability report reads 2,223.07 um of clock trunk wire
off Metal4 and Metal5 in 267 segments on the top, no padding violation and no shape on a
reserved Metal5 track; flat timing of both levels' netlists with sign-off's SPEFs reads:

::

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS  boundary setup  boundary hold
   slow   func       -0.204       -0.789      0.096        0.000           4.094          0.209
   slow   shift       9.757        0.000      0.096        0.000          24.459          0.209
   fast   func        4.488        0.000     -0.039       -0.039           5.629          0.057
   fast   shift      10.915        0.000     -0.039       -0.039          27.793          0.057

The hold miss is ``scan_in[17]`` to the top's first chain flop, an input-port path: flat, the
mean arrival that the port budgets count from includes the partitions' 21,704 registers, which
stand up to 0.09 ns after the top's own at the fast corner, so the reference moves later than
in the top's own timing. Paths across the partitions' boundary keep +0.057 ns of hold.

28. Top rebuilt with the fixes of record 27
===========================================

The top was built again from its placement with the fixes of record 27 in the flow (clock
branch nets named apart from their buffers, the partition LEF given whole to the GDS merge)
and ``core_clk`` and ``hclk`` 19.2 um apart on the north edge (flow of commit 2efa701 up to
routing). Clock tree: the partitions' registers within +0.043 ns
(slow) and +0.078 ns (fast) of the top's mean after repair, 67 hold buffers after the tree;
setup +0.49 ns and hold +0.09 ns on placement parasitics. Global route: overflow 0,
3,877,048 um, setup -0.60 ns before repair and +0.08 ns after, hold +0.06 ns (global-route
parasitics), 65 and 3 diodes with 384 jumpers. Detailed route: 26,158 violations after the
first iteration, 348 after the fourth and 0 after the fifth; three antenna rounds (69, 7 and
1 nets, 90, 8 and 1 diodes) each routed again to 0, and no antenna violation left by the
router's check; 3,097,863 um and 326,328 vias, 32 minutes on 8 threads.

Extracted apart (the ECO's first step), the routed database reads setup +0.43 ns and hold
+0.02 ns at nominal RC, and setup -0.59 ns (TNS -4.79 ns) at 1.2 times RC.

29. Top ECO on the routed database
==================================

The partition's ECO takes up every signal wire and routes the block again. At the top that
reroute stalled (record 27), so the top now has an ECO of its own (``flow/imarx/eco.tcl``) that
keeps the routed wires of every net that its repair leaves. Faults met on the way and their
fixes, each in the stage:

- Extraction in the ECO's own session rewrote the routed wires, and the detailed router then
  stopped on them (DRT-1010, non-orthogonal wires at the jogs to the SRAMs' off-grid pins).
  The ECO extracts in a session of its own and reads the SPEFs back.
- Only nets of new and resized cells lost their wires at first, which leaves the nets whose
  pins setup repair swaps, or whose buffers it removes, wired to the old pins. Every net whose
  pins, cells, masters, places or orientations differ after the repair now loses its wires.
- Sign-off after the first such ECO (``--only logic,layout,timing,levels``) read
  slack, antenna and routing clean, and two electrical misses: ``clkbuf_0_hclk/X`` drove 16
  loads (at most 8; the tree builder placed no buffer on the short upper levels of the H-tree
  for hclk's 104 registers, which stand within 185 x 128 um), and ``place12942/X`` 628.7 fF of
  600 at the slow corner, on a net whose load setup repair had resized. A clock net with more
  loads than the limit is now split behind buffers of its driver's cell, and slew and
  capacitance are mended again after setup repair and on the routed result, extracted apart.

The ECO of commit 378850f (16 minutes on 8 threads): 19 driver pins mended at
1.2 times RC (14 resized, the output buffer's ``A_DOUT[0]``, ``[9]``, ``[14]``, ``[17]`` and
``[45]`` buffered one by one), the hclk root split in two groups of 8, 6 buffers for fanout,
45 setup endpoints repaired at 1.2 times RC (8 resized, 3 pin swaps), 6 hold buffers at a
margin of 0.08 ns; 41 cells added or resized and 105 nets routed again. The detailed router left one
short on TopMetal1 (``u_group_reader.capture[28]`` with ``u_output_buffer.sram_read_data[17]``
at 2,030.02, 2,164.70 um, over the output buffer) after 20 iterations, and again after each of
two rounds that took both nets up and routed them with router seeds 2 and 3. The same two nets
routed clean with seed 2 from the database of the run before, in a session of its own. The
check on the routed result found nothing over at 1.2 times RC; one antenna round mended one
net. Flow extraction after the ECO: setup +0.80 ns and hold +0.08 ns at nominal RC.

30. Sign-off of the top after its ECO
=====================================

Whole sign-off run of the database of record 29 (``signoff run signoff/imarx.toml --record
-j 12``, signoff 1.6d). Passed: lock, design, bench, coverage, gatesim, size, equivalence,
structure, crossings, placement, macros, grid, routing, antenna, power, parasitics, slack
(setup +0.318 ns, hold +0.073 ns), electrical, corners, clocks, SDC, constrained and
exceptions, and RTL, IR, mutants and LVS (12 of 12 items) after them. The top's rows of
``signoff/pending`` were taken out before the run: a partial run of the same database
(``--only electrical,slack,antenna,routing``) had found nothing under those four, and the
LVS, DRC and record rows went with them for this run to judge. The router's TopMetal1 short
of record 29 is not a short in sign-off's routing check, nor in LVS.

DRC: of the deck's nine parts, eight ended (the longest in 6,563 s); the latch-up part (LU.c,
LU.c1) was still running after three hours, and the run was stopped for this landing, so the
DRC check, and levels and record after it, did not end. A DRC run of the database before it
(the ECO's first version, ``--only drc``, stopped once six of its parts had ended) found the
same two kinds of marker as the whole run:

- NW.b1, 1,980 markers: 1.44 um of p-well between the top's n-wells and the partitions' along
  the partitions' west and east edges (x = 1,752, 2,009 and 3,760 um), where the deck wants
  1.8 um between n-wells of different nets. The top's rows stopped four sites (1.92 um) from a
  partition, and each cell's n-well reaches 0.24 um past it. The top's rows now stop five sites
  (2.40 um) from a partition's west and east edges (commit 1f218e4).
- M4.d, one marker (minimum Metal4 area) at 3,762.14 to 3,762.34, 1,867.17 to 1,867.74 um,
  inside ``u_partition3`` 0.86 um from its west edge, where the top has no shape of its own;
  the partition's own DRC has none. Not understood yet.

Own checks on the same database (``scripts/signoff.sh --own``, ``runs/own_checks.csv``): scan
shift through all 21 chains, four-state and reader latency pass; the manufacturability report
reads 3,337.62 um of clock trunk wire off Metal4 and Metal5 on the top (275 segments), no
padding violation and no shape on a reserved Metal5 track; flat timing of both levels' netlists
with sign-off's SPEFs:

::

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS  boundary setup  boundary hold
   slow   func        0.318        0.000     -0.021       -0.021           4.060         -0.021
   slow   shift       9.763        0.000     -0.021       -0.021          24.570         -0.021
   fast   func        4.762        0.000     -0.036       -0.167           5.610         -0.036
   fast   shift      10.959        0.000     -0.036       -0.167          27.815         -0.036

Setup now passes flat. The hold misses are paths from the partitions' outputs into the top's
registers, such as ``u_partition2/rd_data[8]`` to ``u_group_reader.capture[8]``: +0.091 ns in
sign-off's top timing, where the partition is its timing view, and -0.036 ns flat. The view's
arc from ``core_clk`` to ``rd_data[8]`` held 0.085 ns that the partition does not have: the
view session read the partition's SDC, whose ``set_driving_cell`` gives the clock port a
``sg13g2_buf_4``, and ``set_drive 0`` after it did not take that cell away, so
``write_timing_model`` counted it into every arc (1.186 ns at the fastest input slew; 1.101 ns
from the same session with the driving cells skipped). The top's hold repair therefore saw
0.085 ns more hold on every partition output than the layout has. The other 0.042 ns of the
difference is not explained yet (the fast view comes from the flow's nominal extraction, and
sign-off's fast corner from 0.88 times its capacitance). The view script now skips
the SDC's driving cells (commit 6dbd2dd); the partition's views and the top are built again
with it in record 31.

31. Partition views and top built again with the fixes of record 30
===================================================================

Flow of commit bd1b9c4: the partition's timing views written with the SDC's driving cells
skipped (the partition's own layout unchanged), and the top built again from its floorplan with
its rows 2.40 um from the partitions' west and east edges. Built in a second checkout with its
own build folder, beside the sign-off run of record 30.

- Partition: the whole sign-off run on the new views passes (SIGNOFF PASS, 27 checks, setup
  +1.716 ns, hold +0.018 ns as before; lock was not applicable in that checkout and passed in a
  run of its own, ``--only lock``).
- Clock tree: the partitions' registers within +0.055 ns (slow) and +0.083 ns (fast) of the
  top's mean after repair, 62 hold buffers; setup +0.62 ns, hold +0.09 ns on placement
  parasitics. hclk's tree came out with four loads on its root, so nothing was split.
- Global route: overflow 0, 3,888,360 um; setup -0.18 ns before repair and +0.21 ns after,
  hold +0.04 ns, 51 hold buffers (global-route parasitics); 56 diodes and 332 jumpers.
- Detailed route: 25,734 violations after the first iteration and 0 after the sixth; three
  antenna rounds (87, 16 and 16 nets; 115, 30 and 27 diodes) each routed again to 0, and 10
  nets over the antenna ratio left for the ECO; 3,098,220 um and 327,894 vias.
- ECO: extracted apart, setup +0.39 ns and hold +0.05 ns at nominal RC, -0.49 ns (TNS
  -2.64 ns) at 1.2 times; 17 driver pins mended (the output buffer's ``A_DOUT[10]``, ``[13]``
  and ``[44]`` buffered), 13 buffers for fanout, 9 setup endpoints repaired (3 resized, 1 pin
  swap), 9 hold buffers; 42 cells added or resized and 98 nets routed again, 0 router
  violations (no short this time); the check on the routed result mended 4 more cells (6 nets
  routed again); one antenna round took the 13 nets left to 0. Flow extraction after it:
  setup +0.86 ns, hold +0.09 ns at nominal RC.

Whole sign-off run of this database (``signoff run signoff/imarx.toml --record -j 10``, in the
second checkout): lock, design, bench, coverage, gatesim, size, equivalence, structure,
crossings, placement, macros, grid, antenna, power, RTL, IR, corners, slack (setup +0.364 ns,
hold +0.025 ns), clocks, electrical, SDC, constrained, exceptions and mutants pass. Routing,
parasitics and LVS fail on one open: ``ANTENNA_130/A`` on Metal1 does not reach ``net11914``
(LVS: the net in two pieces). The diode came from the route stage's antenna rounds, which
legalise every diode, the routed ones too; one of them moved off its wire. The top's ECO now
routes every net with a diode again (commit 6dec0e9). The run was stopped in its DRC for this
landing, 86 minutes into its deck parts (record 30's latch-up part ran over three hours).

Own checks on it (``scripts/signoff.sh --own`` in the second checkout): flat timing setup
+0.364 ns; hold +0.241 ns (slow) and +0.016 ns (fast) on paths across the partitions'
boundary, where record 30 had -0.036 ns; hold -0.063 ns (fast) on ``scan_in[17]`` into the
top's first chain flop, an input-port path, whose budget counts from the flat mean clock
arrival, which the partitions' registers (up to 0.083 ns after the top's at the fast corner)
move later than in the top's own timing; the open net is partly unannotated, which the check
counts as a failure.

32. Top ECO with diode nets routed again
========================================

Flow of commit 33768ee, from record 31's routed database (a third checkout): the ECO first
takes up and routes again every net with a diode (136), and mends slew and capacitance at 1.3
times the extracted RC. An intermediate build of commit 3ba1461, whose partial sign-off run
found ``place12934/X`` at 610.3 fF of 600 (slow corner), showed why 1.3 was needed; its 1.3
times SPEF came out at 1.08 times, since ``adjust_rc`` scales the extracted values and not the
last scaled ones, and that build was stopped and made again.

ECO (37 minutes on 8 threads, beside two sign-off runs): 26 driver pins mended at 1.3 times
RC (the output buffer's ``A_DOUT[10]``, ``[13]``, ``[14]`` and ``[44]`` buffered), 13 buffers for
fanout, 9 setup endpoints repaired at 1.2 times RC (3 resized, 1 pin swap), 9 hold buffers; 51
cells added or resized and 118 nets routed again with 0 router violations; the checks of the
routed result mended 6, 2 and 1 more cells; the 136 rerouted diode nets needed four antenna
rounds (20, 6, 2 and 1 nets; 31, 11, 3 and 1 diodes) to reach 0. Flow extraction after it:
setup +0.85 ns, hold +0.09 ns at nominal RC; 0 router violations.

Sign-off of this database without DRC (``signoff run signoff/imarx.toml --only
logic,layout,timing,levels,lvs -j 8``, in the third checkout): size, equivalence, structure,
crossings, placement, grid, antenna, parasitics, electrical (``place12934/X`` now within its
limit), slack (setup +0.345 ns, hold +0.024 ns), corners, macros, constrained, clocks,
exceptions, SDC and power pass, and routing (6 of 6 items: the open of record 31 is gone, and
no short), RTL and IR (drop 0.229% on VSS, 0.136% on VDD, at most 1%) after them, then LVS
(12 of 12 items) and levels: 22 checks passed, the run PARTIAL since it left out the function
group and DRC. Power 241.47 mW (workload, typical). DRC was not run on it.

Own checks on it (``scripts/signoff.sh --own`` in the third checkout): flat timing setup
+0.345 ns; hold +0.064 ns at the slow corner and +0.018 ns (fast) across the partitions'
boundary, and -0.061 ns at the fast corner on ``scan_in[17]`` into the top's first chain flop
(the input-port offset of record 31); the manufacturability report reads 3,511.47 um of clock
trunk wire off Metal4 and Metal5 on the top (328 segments), no padding violation and no shape
on a reserved Metal5 track; scan shift through all 21 chains, four-state and reader latency
pass.

Whole sign-off run of record 32 (``signoff run signoff/imarx.toml --record -j 10``, in the third
checkout, with the kit's extra DRC rules, started first in this session; 3 h 54 min): lock,
design, size, structure, equivalence, crossings, placement, bench, grid, antenna, coverage,
parasitics, electrical, slack (setup +0.345 ns, hold +0.024 ns), corners, clocks, constrained,
exceptions, SDC, power, gate-level simulation, macros, routing, IR, RTL, LVS (12 of 12),
mutants, levels and goals pass. DRC ran all 862 rules and counted no marker: the main rules'
front end, back end and wells found nothing, so the rows five sites off the partitions' edges
(commit 1f218e4) cleared the 1,980 NW.b1 markers of record 30; the front-end extra rules took
1 h 48 min and the latch-up rules (LU.c, LU.c1) 3 h 27 min. The check failed only on the
pending row ``imarx:drc`` ("nothing fails under the pending row imarx:drc: remove the row"),
so the run ended SIGNOFF FAIL with 29 checks passed. The metal part of the extra rules wrote
one marker to its report, M3.d on a Metal3 piece of 0.57 x 0.2 um inside ``u_partition1``
(1,749.12, 151.52), which the check does not count: the partition is a black box that has
passed its own run, not checked inside. On the whole GDS the piece and the pads of its Via2
and Via3 make one polygon of 0.1459 um2, over the rule's 0.144 (read with KLayout's Python
module outside the flow). Record 30's M4.d marker inside ``u_partition3`` was of the same
kind, and that run did not reach the check's count.

33. Top ECO with an input hold budget of its own
=================================================

Flow of record 32 with one change in ``flow/imarx/eco.tcl``: the hold repair reads the core
clock's inputs (``link_data``, ``link_valid``, ``cell_ready`` and ``scan_in[0]`` to ``[19]``)
as changing 0.15 ns before the mean clock arrival, and sets the SDC's budget of 0.0 ns again
after it. In record 32 the flat timing of both levels failed hold by 0.061 ns on ``scan_in[17]``,
an input-port path whose budget counts from the flat mean arrival: that mean includes the
partitions' registers and stood at 1.749 ns at the fast corner, 0.085 ns before the top's own
(1.834 ns, the reference pin ``cfg_addr_q[1]`` of sign-off's fast report). ECO from record 31's
routed database (a fourth checkout, 8 threads, 23 minutes): 69 hold buffers (9 before), 111
cells added or resized, 238 nets routed again, 0 router violations, 39 diodes in the antenna
rounds; flow extraction after it: setup +0.88 ns, hold +0.08 ns at nominal RC.

Sign-off of this database without DRC and the function group (``signoff run signoff/imarx.toml
--only logic,layout,timing,levels,lvs -j 6``): 21 checks pass, setup +0.376 ns, hold +0.083 ns
(+0.024 ns in record 32), LVS 12 of 12, routing, antenna, IR. Levels failed in that run because
the partition's run had not yet been copied into the checkout's ``build/signoff``; it passed in
a run of its own (``--only levels``) once it was there.

Flat timing (``scripts/flat_timing.sh`` on that run): setup +0.376 ns; hold +0.071 ns (slow)
and -0.003 ns (fast), the fast miss on ``scan_in[16]`` into ``cfg_rdata_q[1][6]``, whose input
buffer ``input13305`` (``sg13g2_buf_4``) drives 253 fF; across the partitions' boundary +0.302 ns
(slow) and +0.086 ns (fast). The budget went to 0.25 ns for record 34.

The clock trunk wire of this database, read per net (a probe outside the flow on its final
database): 3,520 um off Metal4 and Metal5 on 167 of 353 trunk nets, 765 um on Metal2, 1,813 um
on Metal3 and 942 um on TopMetal1. Its guides held boxes off Metal4 and Metal5 outside the
gcells of their pins on 14 nets (93 boxes). The two of them read in a fresh global route of the
tree's placement (``clknet_6_0_0`` and ``clknet_7_32_0`` of ``core_clk_regs``) came out on
Metal4 and Metal5 there. Trials on this database outside the flow: guides of those 14 nets
moved to Metal4 and Metal5 and the nets routed again, 0 router violations, 2,336 um left; with
every trunk net whose wire left those layers outside its cells routed again too (167 nets), 0
router violations and 2,061 um left: 858 um on TopMetal1, where four nets of the register tree
(``clknet_7_8_0``, ``clknet_6_5_0``, ``clknet_6_16_0``, ``clknet_7_32_0``) cross the output
buffer's SRAM (784 um wide, Metal4 blocked over it) from buffers on its two sides, and 1,203 um
on Metal2 and Metal3 next to pins. That step is ``flow/imarx/trunk.tcl``, which the ECO now
runs with its first changes.

34. Top ECO with the trunk step and a hold budget of 0.25 ns
=============================================================

Flow of commit 43009f5, from record 31's routed database (fourth checkout, 8 threads, 37
minutes): 26 driver pins mended at 1.3 times RC, 13 buffers for fanout, 9 setup endpoints
repaired at 1.2 times RC, 159 hold buffers with the core clock's inputs read 0.25 ns early
(69 at 0.15 ns in record 33, 9 without a budget of their own in record 32); 201 cells added or
resized and 418 nets routed again. With them, the trunk step gave 14 nets guides on Metal4 and
Metal5 (93 boxes moved) and routed 167 trunk nets again; 0 router violations. The checks of
the routed result mended 6 and 2 more cells; four antenna rounds (16, 2, 2 and 1 nets; 34, 3,
2 and 2 diodes) reached 0. Flow extraction after it: setup +0.85 ns, hold +0.05 ns at nominal
RC.

The manufacturability report on its final database: 2,034.90 um of clock trunk wire off Metal4
and Metal5 in 257 segments (3,511.47 um in record 32), 319.14 um of it on Metal2, 857.28 um on
Metal3 and 858.48 um on TopMetal1; pin access inside cell boxes 538.76 um in 270 segments, not
counted; padding violations 0; shapes on reserved Metal5 tracks 0. The TopMetal1 wire is that
of the four register-tree nets over the output buffer's SRAM (record 33).

Flat timing (``scripts/flat_timing.sh``, on the parasitics of a first sign-off run of this
database that was stopped to leave the extra DRC rules out): PASS in all four runs, setup
+0.346 ns; hold +0.206 ns (slow) and +0.045 ns (fast); across the partitions' boundary
+0.282 ns (slow) and +0.066 ns (fast). The input-port miss of records 32 and 33 is gone.

Whole sign-off runs of this database, with the kit's extra DRC rules left out (commit f7d1806).
The first (``signoff run signoff/imarx.toml --record -j 10``) passed 29 checks; its DRC check
failed only on the pending row ``imarx:drc``, under which nothing failed any more
("nothing fails under the pending row imarx:drc: remove the row"): its deck ran 590 rules and
found no marker. The row left ``signoff/pending`` (commit 139c5cb), and the second run
(``-j 12``, 40 minutes) ended SIGNOFF PASS with 30 checks passed (``runs/top_signoff_excerpt.txt``,
figures in ``runs/signoff.csv``): setup +0.346 ns (slow, ``u_group_reader.g_link[20].unread[9]``),
hold +0.054 ns (fast), LVS 12 of 12, IR 0.233% on VSS and 0.135% on VDD at 241.6 mW
(workload), port skew 0.129 ns of 0.5, clock pin slew 53.7 ps of 150 (typical), DRC 0 markers.

Own checks on it (``scripts/signoff.sh --own``, ``runs/own_checks.csv``): flat timing passes in
all four runs (setup +0.346 ns, hold +0.206 ns slow and +0.045 ns fast, across the boundary
+0.282 and +0.066 ns); scan shift through all 21 chains, four-state check and reader latency
pass; the manufacturability report
fails at both levels on the trunk wire alone (top 2,034.90 um, partition 2,678.55 um).

Hand-off views of this database (``make views-top``, commit d289027): the block LEF (492 pins)
and one Liberty view per corner, each written in a session of its own (``cell_valid``
clock-to-output 5.10 ns at the slow corner and 2.34 ns at the fast corner for the smallest load
of its table), beside the GDS, routed netlist, SPEF and SDC.
