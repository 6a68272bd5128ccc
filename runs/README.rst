..
   ===========================================================================
   README.rst
   Table of implementation runs
   ===========================================================================

==============
Run table
==============

1. Runs
=======

Each run that decided something is listed below, failed ones too. Setup slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.35 ns setup uncertainty, and hold the worst of the
slow and fast corners. Runs 1 to 10 come from placement parasitics with ideal clocks, runs 11
and 14 from placement parasitics with the built tree, runs 12, 13 and 16 from the flow's
extraction (nominal RC), and runs 17 and 18 from global-route parasitics after repair, so none
is a sign-off figure. Run 19 is from the flow's extraction after detailed routing, and run 20
is sign-off's own (extracted, every corner), with the short that sign-off found as its DRC;
runs 21 to 30 and 32 are sign-off's own too, with the router's count as their DRC. Run 31
was stopped in its route stage, its DRC the router's count when it stalled. Run 33 stopped in
its global route stage (GRT-0232, congestion after antenna repair) and gives global-route
parasitics, run 34 the flow's extraction after its ECO (its trunk stage ended in a router crash),
and runs 35 to 40 are sign-off's own, runs 37 and 38 from one ``make -j 2 signoff`` in a
clean checkout and runs 39 and 40 from the same steps run one by one in another, runs 41 and
42 from one ``make -j 2 signoff`` in a clean checkout with an empty build folder, and runs 43
and 44 from ``make release`` on that build (release 1.0). Run 45 is sign-off's DRC alone on
run 41's partition with decap cells put into every free site after routing
(``decap_fill.rst``), run 46 a first try of run 47 that stopped at the partition's placement,
runs 47 and 48 one ``make -j 2 signoff`` in a clean checkout with an empty build folder, and
run 49 the partition's release bars on that build. Run 48 failed one check (``parasitics``,
one net), so the top's release bars were not run. Run 50 is record 42's top trunk stage run
again on a copy of its build with the route of partly extracted nets, from the flow's own
extraction. Runs 51 and 52 come from a ``make -j 2 signoff`` in a clean checkout with an empty
build folder that stopped at the top's trunk stage (FLW-0055, run 52 from the flow's own
extraction), and run 53 from the top built again on that build from its trunk stage after the
fix, so that runs 51 and 53 are sign-off's own but not one clean build. Runs 54 and 55 come
from one ``make -j 2 signoff`` in a clean checkout of fedb1d1 with an empty build folder, and
runs 56 and 57 from ``make release`` on that build at 28f43c7 (release 1.1). Runs 58 and 59 come from one ``make -j 2 signoff`` in a clean checkout of c615c80 with an empty build folder, and run 60 from the top's trunk stage run again on a copy of that build with the change of c67ffe2, with sign-off's run on the result. Run 65 is the partition of one ``make -j 2 signoff`` in a clean checkout of 04f12a2 with an empty build folder (record 47), and run 66 the partition's release bars on that build. Run 67 is record 47's top, built by the same command on that build from the top's trunk stage, with sign-off's run. Run 68 stopped at the top's global route after the tree (50 extra iterations) on the RTL of f9609a1 with run 65's partition. Runs 69 to 72 are trial global routes after placement (30 extra iterations) on the RTL of 83cf958: run 70 stopped with GRT-0229 (an edge usage of 65,535 in the first extra iteration) and run 72 was stopped after 27 iterations without converging, so neither has an overflow figure. Run 73 is the top of one ``make -j 2 THREADS=8 SIGNOFF_JOBS=6 signoff`` in a clean checkout of 964f2af, stopped by the overflow of its global route after the tree. Runs 74 and 75 are built by hand from synthesis to the global route after the tree at seven threads, in build folders of their own; their slack is from global-route parasitics after repair (run 75: after the tree, since its route did not end). Runs 76 and 77 come from ``make -j 2 THREADS=8 SIGNOFF_JOBS=6 signoff`` in a clean checkout of d5f81b8 on record 48's build, which went on from the top's detailed route; both are sign-off's own, and run 77's DRC is the one short that LVS found. Runs 78 and 79 are built by hand at four threads from record 48's netlist in a build folder of their own, with the floorplan change of record 49, which is not in this state of the repository, and run 80 by ``make THREADS=7 views-top`` on that build, its slack the flow's own after the ECO. Runs 81 to 83 come from ``make -j 2 THREADS=8`` in the checkout of main, on an empty build folder on a new machine (record 50): run 81 is the partition's final stage, its slack the flow's own, run 82 the partition's sign-off, run 83 the top's global route after the tree, its slack from global-route parasitics after repair, and run 84 the top's detailed route with its antenna rounds, after which the make was stopped. Runs 85 to 92 come from record 51's build at twelve threads in the checkout of main, on an empty build folder on a new machine: run 85 is the partition's final stage and run 86 its sign-off; runs 87 and 88 are the first top's global route and ECO, from the flow's own timing, and run 89 its sign-off, which failed crossings on a scan chain's end; runs 90 and 91 are the second top, built again from its floorplan after the stitcher's change (6c738ba), and run 92 its sign-off. The overflow is the total of a global route, and DRC the router's own count. Area is the standard-cell area of the netlist before scan, from ``synth_stat.txt``.
The records of runs 1 to 10 are in ``pnr_floorplan.rst`` and those of runs 11 to 60 in
``pnr_route.rst``, under the section given, but for run 45, whose record is ``decap_fill.rst``.

===  ===============  ==============================================  ===========  ========  ========  =====  ========  ===  ===========  ======
Run  Level            Netlist and floorplan                           Stage        WNS (ns)  TNS (ns)  Hold   Overflow  DRC  Cells (um2)  Record
===  ===============  ==============================================  ===========  ========  ========  =====  ========  ===  ===========  ======
1    imarx_partition  port stub, link column 30.24 um                 trial route  .         .         n/r    997       n/r  stub         2
2    imarx_partition  RTL, link column 40.32 um                       trial route  +1.61     0.00      n/r    0         n/r  395,585      2
3    imarx            port stub, 20.16 um margins                     trial route  .         .         n/r    3,127     n/r  stub         3
4    imarx            port stub, final floorplan                      trial route  -0.39     -0.80     n/r    40        n/r  stub         3
5    imarx_partition  RTL with scan, 4 chains                         trial route  +1.47     0.00      n/r    0         n/r  395,585      7
6    imarx            RTL with scan, view with tree arcs              trial route  -3.89     -958.92   n/r    429       n/r  472,418      8
7    imarx            ideal-clock partition view                      trial route  +1.15     0.00      n/r    349       n/r  472,418      12
8    imarx            pins by side, table at notch, 40.32 um margins  trial route  +1.57     0.00      n/r    0         n/r  472,418      13
9    imarx_partition  pins by side (links 4-7 west, rd_data north)    trial route  +1.47     0.00      n/r    0         n/r  395,585      13
10   imarx            reader finishing slots in order (RTL fix)       trial route  +0.65     0.00      n/r    0         n/r  504,640      17
11   imarx_partition  clock tree, SRAMs on their leaf buffers         clock tree   +1.70     0.00      +0.02  .         n/r  395,585      18
12   imarx_partition  routed, diodes at pins                          ECO          +1.70     0.00      -0.06  0         0    395,585      19, 20
13   imarx_partition  port buffers at placement, router adjustments   final        +1.72     0.00      +0.02  0         0    395,585      22
14   imarx            port buffers, SRAM clocks raised                clock tree   +0.86     0.00      +0.09  .         n/r  504,640      23
15   imarx            on run 13's views                               global rt    .         .         .      see 23    n/r  504,640      23
16   imarx_partition  ECO for slew and capacitance at 1.2 x RC        final        +1.72     0.00      +0.04  0         0    395,585      24
17   imarx            partition branches, obstruction-aware on        global rt    +0.05     0.00      -0.15  0         n/r  504,640      25
18   imarx            partition branches, no obstruction-aware        global rt    +0.22     0.00      +0.08  0         n/r  504,640      25
19   imarx            ties at SRAM pins, fabric pins on the notch     routed       +0.41     0.00      +0.06  0         0    504,640      26
20   imarx            run 19 before its ECO, sign-off (no DRC)        sign-off     -0.20     -0.79     +0.04  0         1    504,640      27
21   imarx            clocks apart, ECO of its own                    sign-off     +0.32     0.00      +0.07  0         1    504,640      28-30
22   imarx            views without driving cells, rows 2.40 um off   sign-off     +0.36     0.00      +0.02  0         0    504,640      31
23   imarx            ECO routes diode nets again, mends at 1.3 x RC  sign-off     +0.34     0.00      +0.02  0         0    504,640      32
24   imarx            inputs 0.15 ns early for hold in the ECO        sign-off     +0.38     0.00      +0.08  0         0    504,640      33
25   imarx            trunk step, inputs 0.25 ns early                sign-off     +0.35     0.00      +0.05  0         0    504,640      34
26   imarx_partition  trunk stage after the ECO                       sign-off     +1.72     0.00      +0.02  0         0    395,585      35
27   imarx            loads off the SRAM, root chain, trunk stage     sign-off     +0.16     0.00      +0.06  0         0    504,640      35
28   imarx_partition  stripe step, held routes, mend (one open)       sign-off     +1.72     0.00      +0.02  0         0    395,585      36
29   imarx_partition  as 28, nets short of a pin routed whole         sign-off     +1.72     0.00      +0.02  0         0    395,585      36
30   imarx            diodes at partition edges, trunk stage of 29    sign-off     +0.37     0.00      +0.08  0         0    504,640      36
31   imarx            test_mode port buffer, ECO mends at the driver  detailed rt  .         .         .      0         12   504,640      37
32   imarx            as 31, TopMetal1 tracks at 3.28 um              sign-off     +0.32     0.00      +0.05  0         0    504,640      37
33   imarx_partition  52% outline, port buffers after placement       global rt    +1.72     0.00      +0.10  GRT-0232  n/r  395,585      38
34   imarx_partition  port buffers in the second placement pass       trunk        +1.74     0.00      +0.02  0         0    395,585      38
35   imarx_partition  as 34, antenna rounds of the trunk stage free   sign-off     +1.74     0.00      +0.03  0         0    395,585      38
36   imarx            on run 35's views, input hold budget 0.10 ns    sign-off     +0.34     0.00      +0.09  0         0    504,640      38
37   imarx_partition  scan inputs buffered, clean checkout 8ee4776    sign-off     +1.75     0.00      +0.02  0         0    395,585      39
38   imarx            trunk detour round the SRAM, on run 37's views  sign-off     +0.33     0.00      +0.07  0         0    504,640      39
39   imarx_partition  scan buffers on the load side, 8f67c98          sign-off     +1.74     0.00      +0.02  0         0    395,585      40
40   imarx            strip tree of its own, on run 39's views        sign-off     +0.42     0.00      +0.09  0         0    504,640      40
41   imarx_partition  one make -j 2 signoff, empty build, abe5302     sign-off     +1.74     0.00      +0.02  0         0    395,585      41
42   imarx            the same make run, on run 41's views            sign-off     +0.42     0.00      +0.09  0         0    504,640      41
43   imarx_partition  run 41's layout, release bars, 3a393ca          release      +1.74     0.00      +0.02  0         0    395,585      41
44   imarx            run 42's layout, release bars, 3a393ca          release      +0.42     0.00      +0.09  0         0    504,640      41
45   imarx_partition  run 41's layout, decap cells after routing      DRC only     .         .         .      .         0    395,585      decap
46   imarx_partition  spare groups with the ports as points, f510323  placement    .         .         n/r    .         n/r  395,585      42
47   imarx_partition  spares, decaps, input diodes, trunk repair      sign-off     +1.74     0.00      +0.02  0         0    395,585      42
48   imarx            the same make run, on run 47's views            sign-off     +0.41     0.00      +0.09  0         0    504,640      42
49   imarx_partition  run 47's layout, release bars, 7511327          release      +1.74     0.00      +0.02  0         0    395,585      42
50   imarx            run 48's top, trunk stage again, 31ea805        trunk stage  +0.82     0.00      +0.10  .         0    504,640      43
51   imarx_partition  clean make run, 31ea805 (9cfbf3d at sign-off)   sign-off     +1.74     0.00      +0.04  0         0    395,585      43
52   imarx            the same make run, stopped at the trunk stage   trunk stage  .         .         n/r    0         0    504,640      43
53   imarx            run 52's build, top from trunk stage, 7367252   sign-off     +0.00     0.00      +0.09  0         0    504,640      43
54   imarx_partition  clean make run, fedb1d1                         sign-off     +1.74     0.00      +0.02  0         0    395,585      44
55   imarx            the same make run, ECO setup margin 0.10 ns     sign-off     +0.40     0.00      +0.09  0         0    504,640      44
56   imarx_partition  run 54's layout, release bars, 28f43c7          release      +1.74     0.00      +0.02  0         0    395,585      44
57   imarx            run 55's layout, release bars, 28f43c7          release      +0.40     0.00      +0.09  0         0    504,640      44
58   imarx_partition  clean make run, c615c80                         sign-off     +1.74     0.00      +0.02  0         0    395,585      45
59   imarx            the same make run, padding by both corners      sign-off     +0.18     0.00      +0.09  0         0    504,640      45
60   imarx            run 59's top, trunk stage again, c67ffe2        sign-off     +0.18     0.00      +0.09  0         0    504,640      45
61   imarx_partition  clean build, eadfadf (reader repair RTL)        sign-off     +1.72     0.00      +0.02  0         0    .            46
62   imarx            run 61's partition, fabric ports on the north   groute       .         .         .      1,528     .    .            46
63   imarx            the same, fabric ports on the notch, d57280f    groute       .         .         .      166       .    .            46
64   imarx            reader without the stand-in step, 5e26155       groute       .         .         .      0         .    .            46
65   imarx_partition  clean make run, 04f12a2 (far-sink buffers)      sign-off     +1.72     0.00      +0.02  0         0    396,744      47
66   imarx_partition  run 65's layout, release bars                   release      +1.72     0.00      +0.02  0         0    396,744      47
67   imarx            record 47's top, from its trunk stage, 04f12a2  sign-off     +0.13     0.00      +0.09  0         0    519,393      47
68   imarx            f9609a1 (standby look-ahead), former notch      groute       .         .         .      373       .    549,177      48
69   imarx            83cf958 (limits of 10 and 12)                   trial route  .         .         .      1,053     .    571,136      48
70   imarx            the same, placement density 0.50                trial route  .         .         .      n/r       .    571,136      48
71   imarx            the same, upper part of T 898.80 um             trial route  .         .         .      0         .    571,136      48
72   imarx            the same, capture zone 181.44 um                trial route  .         .         .      n/r       .    571,136      48
73   imarx            record 48's make run, 964f2af, buffer in MX     groute       .         .         .      251       .    571,136      48
74   imarx            run 73's top, output buffer in R0               groute       +0.03     0.00      +0.10  0         .    571,136      48
75   imarx            the same, upper part of T 850.32 um             groute       +0.32     0.00      +0.09  54        .    571,136      48
76   imarx_partition  record 47's partition, bench of 28c9065         sign-off     +1.72     0.00      +0.02  0         0    .            48
77   imarx            record 48's top, d5f81b8                        sign-off     +0.07     0.00      +0.08  0         1    571,136      48
78   imarx            d5f81b8, fabric ports on the north edge         trial route  .         .         .      0         .    571,136      49
79   imarx            the same                                        groute       +0.18     0.00      +0.09  0         .    571,136      49
80   imarx            the same                                        ECO          +0.80     0.00      +0.10  0         0    571,136      49
81   imarx_partition  record 50's make run, 0feeb30                   final        +1.72     0.00      +0.03  0         0    .            50
82   imarx_partition  record 50's partition, bench of c1bea6f         sign-off     +1.72     0.00      +0.02  0         0    .            50
83   imarx            record 50's make run, c1bea6f                   groute       +0.13     0.00      +0.10  0         .    571,113      50
84   imarx            the same                                        droute       .         .         .      .         0    571,113      50
85   imarx_partition  record 51's make run, bcda2d1                   final        +1.72     0.00      +0.03  0         0    .            51
86   imarx_partition  record 51's partition                           sign-off     +1.72     0.00      +0.02  0         0    .            51
87   imarx            record 51's first top, bcda2d1                  groute       +0.13     0.00      +0.10  0         .    571,113      51
88   imarx            the same                                        ECO          +0.77     0.00      +0.09  0         0    571,113      51
89   imarx            the same                                        sign-off     +0.33     0.00      +0.08  0         0    571,113      51
90   imarx            record 51's second top, 6c738ba                 groute       +0.13     0.00      +0.10  0         .    571,113      51
91   imarx            the same                                        ECO          +0.88     0.00      +0.09  0         0    571,113      51
92   imarx            the same                                        sign-off     +0.39     0.00      +0.08  0         0    571,113      51
===  ===============  ==============================================  ===========  ========  ========  =====  ========  ===  ===========  ======

2. Cell counts
==============

The cell counts at the first synthesis of each level are listed below (``make synth-partition``,
``make synth-top``, Yosys with ABC mapping to the slow corner, before scan and buffering).

================  =========  =======  ==========  ========
Level             Cells      Flops    Plan        Ratio
================  =========  =======  ==========  ========
imarx_partition   17,124     5,426    16,000      1.07
imarx (own)       28,335     4,795    12,000      2.36
imarx (own)       30,483     5,052    12,000      2.54
================  =========  =======  ==========  ========

ENGINES is 8, the plan's value and the one nearest 16,000 cells. Values below 8 are not built,
so no smaller count could be taken. The second top row is after the reader was made to
finish each link's slots in order. The top's own logic is 2.5 times its plan, mostly per-link
state of the group reader (66 register bits a link, read from its RTL) and 32-way selects. It stays under the size
check's limit of 1.5 times the 24,000 cells of the locked limits.
