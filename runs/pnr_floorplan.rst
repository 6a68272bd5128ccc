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
