..
   ===========================================================================
   trunk_repair.rst
   Repair after the trunk stage's routes, and input diodes
   ===========================================================================

==========================================
Repair after the trunk stage's routes
==========================================

1. Cause and fix
================

The trunk stage routes the clock trunk nets again after the ECO, and with them every net in the
way, but it repaired nothing. In record 39 (``pnr_route.rst``, record 39) that let sign-off read
3.144 ns of slew against 2.507 ns at ``boundary_diode_856/A`` on ``net12831``, a net that gained
70 um in the stage. The stage now writes a signature of every net's wire in its first route
session and, after its antenna rounds, takes every net whose wire changed, extracts the block
in a session of its own and mends slew, capacitance and fanout on those nets as the ECO does:
1.3 times the extracted RC, register outputs held to 250 fF, the driver's next size, a buffer
beside a port or an over-loaded pin, or a repeater. Hold is timed on the whole block at nominal
RC and repaired to ``eco_hold_margin`` where it is negative. Only changed nets are routed
(``route_changes``), and each round is checked on a new extraction. A net still over its limit
after three rounds, or one whose driver is ``dont_touch``, stops the stage with ``utl::error``
naming it. The log lists each repair as net and action and ends with their count
(``repairs: N``).

The procedures that the ECO and the trunk stage share moved from ``flow/common/eco.tcl`` to
``flow/common/repair.tcl``. The ECO's behaviour is unchanged: its partition log, rerun three
times here from record 41's routed database, equals record 41's line for line, run times aside.

In the partition the stage then gives every gate on an input port's net a diode on that net
(``flow/imarx_partition/input_protection.tcl``), routes them, runs its antenna rounds and checks
the repair once more. The runs below placed the diodes in the trunk stage alone; the flow now
places them at the end of the ECO and only checks them in the trunk stage (section 7). A diode counts when it stands no farther from the gate, pin to pin, than
200 times the gate's area over 0.25 um, which is the length of minimum-width wire that alone
would bring the gate to the deck's ratio of 200, less a quarter for detours: 87.4 um for the
hold buffers' ``sg13g2_dlygate4sd3_1`` and 170.6 um for ``sg13g2_buf_2``. A bound of 20 um was
tried first and could not be met, since the hold and input buffers stand packed beside the pins
and the nearest free sites lay up to 77 um away. New diodes go to the nearest free run of sites
and are legalised alone. The step counts diodes only, no layer jumps.

2. Record 39's case
===================

The older top trunk-stage database kept beside the build folders is not record 39's case. In it ``net12831``
runs from ``place12831`` (``sg13g2_buf_4``) to one load, the repeater ``wire14575``
(``sg13g2_buf_8``), and ``boundary_diode_856/A`` and ``boundary_diode_1260/A`` stand on
``net14491`` and ``net14492``. Its log reads 34 cells moved clear of the stripes, 63 nets routed
again, 147 stack violations and hold -0.01 ns at ``u_output_buffer.raw_data[42]``, which is
the detour tried on record 38's ECO database; record 39's stage moved 37 cells and routed 75
nets again. Its ECO database is a link to a folder that no longer exists. The repair was not
run on it.

3. Runs
=======

All runs at four threads, from a copy of record 41's build folder.

==================================================  ==============================================
Run                                                 Result
==================================================  ==============================================
``make THREADS=4 final-partition gds-partition``,   ECO rerun (its stamp now holds
first                                               ``repair.tcl``), log equal to record 41's;
                                                    trunk stage stopped in the fill, DPL-0033,
                                                    ``FILLER_168_18`` over ``ANTENNA_124``, after
                                                    a hold repair at 0.019 ns (margin 0.020)
                                                    that added nothing
second, with the legaliser reading the cells        stopped, FLW-0019: ``link_data[13]``,
again ahead of the fill                             ``link_data[42]``, ``link_data[57]`` and
                                                    ``net3412`` short of a pin after that same
                                                    empty hold repair
third, nothing routed after a hold repair that      stopped as the second, the same four nets
changed nothing
fourth, hold repaired only where negative, and      passed: 701 nets routed again by the route
nets short of a pin routed again whole              sessions, 0 over slew, capacitance or fanout,
                                                    hold +0.021 ns, no repair; 72 input diodes;
                                                    then 799 nets, hold +0.019 ns, no repair;
                                                    0 nets short of a pin, 0 antenna and 0
                                                    router violations, 1 trunk net with wire off
                                                    Metal4 and Metal5 (FLW-0023, 0 in record 41)
``signoff run signoff/imarx_partition.toml --only   PASS antenna (1 of 1, 17 s), PASS electrical
antenna,electrical -j 4 --out                       (19 of 19, 48 s), SIGNOFF PARTIAL
build/signoff/trunk_check``
==================================================  ==============================================

The input diodes: 112 input ports, 108 gates on their nets (``cfg_wdata[4]`` to ``[7]`` reach
none), 36 gates already with a diode near them and 72 new diodes, the farthest 76.63 um from
its gate (``hold5716/A`` on ``rd_addr[2]``, allowed 87.4 um). The table stands in the stage's
log under ``Input  Gate  Near (um)  Protection``. The first and second runs' failures came from
``repair_timing -hold`` in the trunk stage's session finding nothing to add; it then legalised
all 23,235 cells ("Diamond Move") and left the legaliser and the router with a copy of the
cells that the database no longer held. In a scratch run of the repair step alone, routing the
short nets again whole, as the mend session does, left two of the four short.

4. Bad inputs
=============

The repair step was run alone, on a copy of record 41's partition ``5_trunk.odb`` with the wire
signatures of its ECO database, by a scratch script outside the repository that reads the
database as the stage does and calls ``repair_rerouted_nets``. The bad input is the longest data
net that the stage routes again, with its driver set to the smallest buffer and 0.4 pF of load
added (``set_load``).

Caught and repaired::

   bad input: net net3195, 3 pins over 1312.195 um (half perimeter), driver place3195 sg13g2_buf_2 set to sg13g2_buf_1
   bad input: 0.4 pF of load set on net3195
   repair: 701 nets routed again since the ECO
   repair round 1: 1 nets over slew or capacitance at 1.3 times RC, 0 over fanout, worst hold 0.021 ns
   resized place3195 from sg13g2_buf_1 to sg13g2_buf_2
   repair round 2: 0 nets over slew or capacitance at 1.3 times RC, 0 over fanout, worst hold 0.021 ns
   net3195                                  resized place3195 from sg13g2_buf_1 to sg13g2_buf_2
   repairs: 1

The same input with ``place3195`` set ``dont_touch`` stops::

   place3195/X                             2.51    2.53   -0.02 (VIOLATED)
   place3195/X                             0.30    0.40   -0.10 (VIOLATED)
   repair round 1: 1 nets over slew or capacitance at 1.3 times RC, 0 over fanout, worst hold 0.021 ns
   [ERROR FLW-0048] net net3195 is over its limit at ANTENNA_102/A {evt_data[7]$_DFF_P_/D} place3195/X place3195/X, and it or its driver is dont_touch

The limit that no buffer can meet after three rounds (FLW-0047) was not shown.

5. Before and after
===================

Flow extraction from the final stage's log, and sign-off's for record 41:

==========================================  ====================  ====================
Figure                                      Record 41             This build
==========================================  ====================  ====================
partition setup, final stage log            +1.75 ns              +1.75 ns
partition hold, final stage log             +0.02 ns              +0.02 ns
partition setup and hold at sign-off        +1.743, +0.019 ns     not run
partition diodes on input nets' gates       36 of 108 gates       108 of 108
partition antenna and electrical checks     pass                  pass
top, trunk stage and final                  +0.87, +0.10 ns       not run
==========================================  ====================  ====================

6. Not run or unchecked
=======================

The items below stand as they were after the runs of sections 3 and 4; section 7 gives what
was run since.


- The top's trunk stage (``make THREADS=4 final-top``) was not run, for lack of time, so its
  repairs, setup and hold are unknown. Without ``-o`` for the partition's view and latency
  stamps that target would also rebuild the top from its clock tree, since the partition's
  final stamp has changed.
- Sign-off's timing (``slack``) and the rest of the partition's checks were not run, nor the
  stricter antenna recipe on the new partition GDS.
- The stamps of the partition's ECO and trunk stage match the committed files; the top's do
  not, and its next build reruns its ECO.
- The hold path in ``repair_rerouted_nets`` that adds buffers, the clock fanout split and the
  repeater and port buffer mends ran in no trunk stage; only the resize did, on the bad input.
- The record 39 database could not be used (section 2).

7. Integration with the spare cells and decap cells
===================================================

The step's routes of 72 new diodes in the trunk stage took one trunk net off Metal4 and
Metal5 (FLW-0023), which the manufacturability report would count. The diodes are therefore
placed at the end of the ECO, after its hold repair, and the trunk stage only checks them,
counting any diode on the net, so that it routes new diodes only for a gate that its own repair
put on an input net. On the partition's dev build with spare groups, the ECO's step placed 51
diodes, 14 of them 117 to 170 um from their gates, where the rows beside the east edge's pins
are full; a diode beyond the near distance is counted with a warning (FLW-0049) and no longer
stops the stage. The top's trunk stage, run on the top's dev build with spare groups, routed
438 nets again since the ECO and found none over slew, capacitance or fanout, worst hold
+0.053 ns on the flow's extraction: 0 repairs. Record 42 (``pnr_route.rst``) is the first
build with every part.

8. Nets that the extraction leaves partly annotated
===================================================

Record 42's top failed sign-off's ``parasitics`` check on one net, ``spare_g38_tie1_net``,
whose tie cell the extraction joined to none of its eight loads (``pnr_route.rst``, record
42). LVS found the net whole. The trunk stage now extracts in a session of its own and lists
the drivers that OpenSTA's ``report_parasitic_annotation -report_unannotated`` finds partly
annotated; a report without its count line, an unparsed line or a listed driver that is not
found stops the stage (FLW-0053). The extraction moved out of the stage's main session because
a detailed route after ``extract_parasitics`` in one session read non-orthogonal wires
(DRT-1010) on nets that the extraction had reordered, in a scratch run on record 42's top.

Such nets then get up to three rounds, each checked by a new extraction in its own session:
the wire written again as one tree from the driver, shape for shape
(``flow/common/wire_trace.tcl``); the net routed again whole on its guides (``-no_pin_access``,
seed 2); routed again (seed 3) and written again. A round that leaves a router violation, a
net short of a pin or an antenna violation stops the stage (FLW-0054), and so does a net still
partly annotated after the third (FLW-0055). The tree keeps every segment, via and patch of
the wire: it splits each segment where a via or another segment of its layer meets it inside,
writes the pieces depth first from the Metal1 node on the driver pin, each branch from a
junction, puts the patches back, and stops if the split shapes or the patches differ from
those before, or if the wire holds what it does not handle: a non-default rule, a block via,
a segment without the default width and extension, a net without a driving instance pin
(FLW-0056).

The cause, as far as it was read: the extraction (OpenRCX) orders each wire into a tree from
its shapes. On the failing nets it hung one branch on a load pin instead of on the wire that
the branch meets, and the extracted network then joined that pin to one side only, so the net
fell into two parts. In record 43's ``spare_g64_tie1_net`` the run down to the OAI21 and AOI21
inputs reached the rest only through ``spare_g64_oai21/A2``; the wire as the extraction
ordered it (written out after ``extract_parasitics``) starts a path on Metal1 at that pin. The
defect was not traced inside the extraction; every such net seen so far is a spare tie net
(one tie cell, eight spare inputs in one group) at the T's east edge.

Runs, all at eight threads:

==================================================  ==============================================
Run                                                 Result
==================================================  ==============================================
record 42's top trunk stage again (31ea805, routes  1 net partly extracted, ``spare_g38_tie1_net``;
only), copy of record 42's build, 05:56 to 06:12    routed again (71 s, 0 violations): the same
                                                    shapes, its first path now the run up from the
                                                    loads; 0 nets partly extracted. Sign-off's
                                                    ``parasitics`` on that layout: 3 corners pass
record 43's make run, top trunk stage (31ea805,     ``spare_g64_tie1_net`` partly extracted, routed
routes only)                                        again twice (seeds 2 and 3) with the same
                                                    shapes each time, still partly extracted: the
                                                    stage stopped, FLW-0055
the same stage run again by hand, same commit       the same net, the same two routes, the same stop
scratch: that net's wire written again as one       0 drivers partly annotated
tree (record 43's trunk database)
scratch: each segment only split at the vias and    still partly annotated (the same two parts)
ends inside it, one path a piece as the router
writes them
scratch: net routed again with new guides (one      the same shapes, still partly annotated
load taken off and put back between
``global_route -start_incremental`` and
``-end_incremental``)
scratch: record 42's net written again as one tree  still partly annotated (two OAI21 inputs hung
(record 42's trunk database)                        on the third one's pin)
scratch: ``retrace_wire`` on ``cell_ready``,        stopped, FLW-0056: "a segment on Metal3 without
a net that a top input port drives                  the default width and extension"
record 43's top trunk stage by make (7367252,       ``spare_g64_tie1_net`` partly extracted; round 1
three rounds)                                       wrote it again (28 pieces, 7 patches); 0 nets
                                                    partly extracted, 0 short of a pin, 0 antenna
                                                    violations
==================================================  ==============================================

The second round (a route alone) is what mended record 42's net; the tree alone did not. It
has not been seen in a run of the stage, nor the third round. The stage's final timing report
on its own extraction read setup +0.82 ns and hold +0.10 ns in record 42's rerun, as in record
42.
