<!--
  ============================================================================
  README.md
  IMARX receive engine, overview and status
  ============================================================================
-->

# IMARX receive engine

IMARX is the 32-link IMA receive engine of a T1/E1 access concentrator. It delineates the ATM
cells of 32 framer byte streams (ITU-T I.432), follows the IMA frames of each link (ATM Forum
IMA 1.1), keeps a 146-cell ring per link in SRAM, and delivers the user cells of up to 16 IMA
groups in order on one 64-bit valid/ready cell bus. It is built in IHP SG13G2 at 86.016 MHz,
with an AHB-Lite register bank on an asynchronous 50 MHz fabric clock. Four identical hardened
partitions (`imarx_partition`, eight links and four 2048x64 SRAMs each) stand in an L-shaped
top (`imarx`) that holds the group reader, a 64x64 context table, a 512x64 output buffer and
the register bank.

![Top level after detailed routing, the partitions' clock branches highlighted](runs/top_route.png)

Record 37 (flow of commit 11009de) signs off both levels. The partition (`imarx_partition`,
layout of record 36), routed to GDS with its hand-off views, ends its whole sign-off run SIGNOFF
PASS with 28 checks, the kit's extra DRC rules included. The top (`imarx`), built again from its
floorplan on those views, routed, repaired by an ECO of its own and streamed to GDS with the
partitions in it, ends its whole sign-off run SIGNOFF PASS with 30 checks and an empty
pending list; record 36's slew miss on the `test_mode` port net is gone. Clock trunk wire off
Metal4 and Metal5, padding violations and shapes on reserved Metal5 tracks are all zero on the
final databases of both levels. Items still open are listed under "Status".

## Targets and results

The targets of the specification are listed against the measured figures below. Each figure
names the run that made it: runs 1 to 32 are in `runs/README.rst`, records 18 to 37 in
`runs/pnr_route.rst`, and sign-off runs are under `build/signoff/`. Figures of both levels come
from the whole sign-off runs of record 37 (top flow of commit 11009de, the partition's layout
of record 36 from flow 7bbb1db, benches of commit b8f62b6), recorded in
`runs/signoff.csv`, and from the own checks on those layouts (`runs/own_checks.csv`), unless a
row names another record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 11.625 ns at the slow corner, hold at the fast corner, 5% OCV | setup +1.721 ns, hold +0.021 ns, both modes, every corner (sign-off, extracted) | record 37 (layout of record 36), `signoff run` |
| Core clock, top | as above | setup +0.324 ns, hold +0.050 ns (sign-off, extracted, partitions by their timing views); flat across both levels setup +0.324 ns, hold +0.168 ns (slow) and +0.020 ns (fast), +0.020 ns across the partitions' boundary (fast) | record 37, `scripts/flat_timing.sh` |
| Clock balance, top | registers at ports within 0.5 ns of the mean | port skew 0.086 ns (slow), clock pin slew 29.6 ps of 150 (typical), sign-off clocks check; own measures: core_clk registers of the flat top spread by 0.625 ns (slow) and 0.278 ns (fast), partitions' register means 0.204 to 0.347 ns (slow) ahead of the top's; every SRAM clocked at least 0.156 ns before its capture registers | record 37, `scripts/clock_tree.sh` |
| Cell bus throughput | at most 14 cycles per cell | 14 (`FIGURE cycles_per_cell`, bench run test=workload) | `signoff run --only design,bench` |
| Reader latency | at most 7 cycles | 6 for all 25,424 data reads of two runs | `tests/latency/run.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Partition cells | about 16,000 | 17,124 at synthesis (5,426 flops, 77 clock gates) | `make synth-partition` |
| Top's own cells | about 12,000 | 30,483 (5,052 flops) | `make synth-top` |
| Partition utilisation | 52% at RTL freeze | 52.9% of the area that can hold cells on the final layout (580,004 um2 of cells); 46.2% at placement | `scripts/floorplan_measures.tcl`, record 37; `make check-floorplan` |
| Channels | at most 40 um | P0/P1 38.64 um, P2/P3 39.84 um, measured on the final top | `scripts/floorplan_measures.tcl`, record 37 |
| Routing | no overflow, no violation | partition and top: router violations 0 after their trunk stages, antenna 0, sign-off routing and antenna checks pass; top global route overflow 0 | record 37 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.106% (VSS) and 0.080% (VDD) at 49.1 mW; top 0.230% (VSS) and 0.137% (VDD) at 241.4 mW (the partitions' power included) | `signoff run`, record 37 |
| Manufacturability report | three zeros | trunk wire off Metal4/Metal5 0.00 um at both levels (943.80 um and 273.84 um in record 35); padding 0 and reserved tracks 0 at both levels | `scripts/manufacturability.tcl`, record 37 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks, the kit's extra DRC rules included; top: SIGNOFF PASS, 30 checks, pending list empty, DRC with the kit's main rules (0 markers) and LVS (12 of 12) included; the top's run leaves the kit's extra DRC rules out, as a release of a design of over 10,000 cells leaves them out (record 36's top layout passed them in a run of its own, 862 rules, 0 markers) | `signoff run --record`, record 37 |

## Status

Closed in this state of the repository:
- specification, interface datasheet, design-review table and integration notes (`doc/`);
- Python reference model with 31 self-tests and committed vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`); one delineation engine a link (`ENGINES` = 8) is the only
  built form, and elaboration stops for any other value (specification, section 2.2);
- self-checking top-level bench of twelve runs that pass on the RTL, with the four-state check,
  and two extra benches for the mutant and coverage checks (the partition on its own, and the
  top's contention and header-correction runs); mutants caught 30 of 30 and 20 of 20 in control
  logic at the partition, 29 of 30 and 20 of 20 at the top (bars 26 and 14; the design bench
  alone 28 of 30 at each level); coverage 100% of lines and branches;
- two Murphi models of the group-reader protocol (`make model`, about 8.5 minutes);
- constraints by level and mode, synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, ECO, extraction, GDS and hand-off views (`make views-partition`,
  `make views-top`), with content-based stages;
- the partition signed off: SIGNOFF PASS with every check of the command, DRC (the kit's main
  and extra rules) and LVS included, on its routed database and GDS of record 36, run again in
  record 37 with its extra bench; no clock
  trunk wire off Metal4 and Metal5, no padding violation and no shape on a reserved Metal5
  track;
- the top placed, clocked, routed and repaired: each partition fed by a clock branch of its own,
  balanced to the top's registers at both corners, global route overflow 0, detailed route 0
  router violations, an ECO of its own that keeps the routed wires of the nets it leaves, reads
  the core clock's inputs 0.25 ns early for hold, moves loads that an SRAM separates from
  their driver to a net on their side and mends slew at each net's driver
  (`flow/imarx/eco.tcl`), a buffer at the `test_mode` port, antenna diodes at the partitions'
  edges before global routing (`flow/imarx/boundary_diodes.tcl`), a trunk stage at both levels
  that moves cells whose trunk pins lie under a Metal4 stripe, routes the clock trunk nets on
  Metal4 and Metal5 with the other nets held, then the other nets with the trunk nets held,
  then mends with every net free (`flow/common/trunk_stage.tcl`), GDS with the partitions'
  layouts, no clock trunk wire off Metal4 and Metal5;
- the top signed off: SIGNOFF PASS with 30 checks and an empty pending list on its routed
  database and GDS of record 37, DRC with the kit's main rules (590, 0 markers) and LVS (12 of
  12) included;
- own checks: manufacturability report, flat timing, clock tree measures (sinks, insertion
  delay, skew, SRAM clock margins, partition balance), floorplan measures (utilisation, channel
  widths), scan shift simulation, four-state check and reader latency check, each seen to fail
  on a bad input; all pass on record 37, and their results are in `runs/own_checks.csv`;
- CI: lock, design, bench, mutants and coverage at both levels, four-state check, the
  partition through placement with the floorplan and scan check, early constraint checks
  (about 22 minutes in a clean clone).

Open:
- the top's sign-off runs the kit's main DRC rules only (`[decks] extra_rules = false` in
  `signoff/imarx.toml`), as a release of a design of over 10,000 cells does; record 36's top
  layout passed all 862 rules, extra ones included, in a run of the DRC check alone with a
  configuration outside the repository (3 h 46 min), and record 37's layout has not been run
  against the extra rules; the partition's own runs check them;
- a stricter copy of the kit's antenna deck (only a diode on the gate's own net protects it),
  run outside the repository, found 170 gates over the ratio of 200 in record 35's top GDS, 146
  of them top gates on nets that a partition pin joins; the top now puts diodes at the
  partitions' edges before global routing (record 36), after which the same deck on record 36's
  top GDS finds only the 2 gates inside the partition (247.1 and 207.5, on Metal2, the first
  over the 220 that may stand) that it also finds in the partition's own GDS, and which neither
  sign-off's antenna check nor OpenROAD's sees; on record 37's top GDS the same deck finds
  those 2 gates and no other; the strict deck is no check of the project;
- the first top build of record 37 (run 31) stalled in its route stage, one router worker
  searching for over 30 minutes in an antenna round whose 12 violations were all on TopMetal1;
  the TopMetal1 track pitch was changed for that reason, judged from the violations' layer and
  not read from the router, and the second build routed without a stall;
- one mutant survives at the top, the test enable of `u_partition2`'s `rd_data` clock gate
  inverted, which no top output can show (specification, section 11.3); the extra benches'
  catches count only outside a release, where the design bench alone catches 28 of 30 at each
  level and 19 of 20 in the top's control logic; the contention runs' seeds were chosen among
  those whose phases overflow a write queue under strict priority, and only some phases do;
- the partitions' registers are clocked 0.204 to 0.347 ns (slow) and 0.077 to 0.134 ns (fast)
  ahead of the top's registers on the final layouts of record 37 (0.172 to 0.305 ns slow in
  record 36), against a balance within 0.06 ns after the tree on placement parasitics; flat
  timing's hold across the partitions' boundary is +0.020 ns at the fast corner (+0.064 ns in
  record 36) and sign-off's port skew passes; the SDC sets no clock slew limit, so no slew
  report of its own is due;
- the trunk stage runs each route in a session of its own because a route after one held to
  Metal4 behaved as if still so held (record 35); that cause is inferred from violation counts,
  not read from the router;
- the route stage's antenna rounds legalise every diode, routed ones too, and one moved off its
  wire in record 31 (an open that sign-off's routing check and LVS found); the top's ECO routes
  every net with a diode again (commit 6dec0e9), and the partition keeps the flaw in
  `flow/common/droute.tcl` (its own layout has no open);
- the partition's ECO (`flow/common/eco.tcl`) buffers only the first over-loaded pin of an SRAM
  and takes up every wire when it adds a cell, which stalled at the top; the partition's
  sign-off passes with it, and the top has an ECO of its own;
- the kit's TopMetal1 tracks stand at 2.28 um, under the layer's width and spacing (3.28 um);
  the top makes its own at 3.28 um since record 37, and the partition, which routes no signal
  on TopMetal1, keeps the kit's;
- the top's detailed routing is limited to 20 iterations (``flow/imarx/setup.tcl``);
- both levels are larger than the plan because the synthesised area is 44% above the plan's
  estimate, and the top's own logic is 2.5 times its planned cell count;
- the bench's runs simulate 12.5 ms together, against 15.8 ms before their waits ended at
  their events. They took 37 s of wall-clock time in sign-off run cov2, under the 40 s aim, and
  46 to 50 s in runs bench1, cov1 and pcov1, all on a machine loaded by other jobs, so the aim
  is not met in every run. At the speed of record 37's top run (41 s for 15.8 ms) they would
  take about 33 s.

## RTL freeze

The RTL is frozen at the commit that makes `imarx_partition` stop at elaboration for any
`ENGINES` but 8. A review of the landed design found that a parameter which silently does
nothing is a defect, and that is the change's reason; it adds no logic, and the RTL is
otherwise that of commit 82d1fb1, from which records 36 and 37 were built. A later RTL change
needs a reason from a report, a review or a failing test.

At freeze the partition's standard cells take 503,302 um2 after scan, port buffers and
placement repair, 46.2% of the 1,088,752 um2 that can hold cells by the specification's
definition (`make check-floorplan`). 52% needs 967,888 um2 that can hold cells, which a die
height of 1,799.28 um comes nearest on its 15.12 um step (52.3%; the next step gives 51.5%). The outlines that follow are
derived, not built:

| Level | Outline now | die_area_um2 now | Outline at 52% | die_area_um2 at 52% |
|---|---|---|---|---|
| partition | 1,711.20 x 1,874.88 um | 3,208,295 | 1,711.20 x 1,799.28 um | 3,078,928 |
| top | 5,512.80 x 3,869.04 um, notch 2,872.32 x 1,873.20 um | 15,948,706 | 5,512.80 x 3,717.84 um, notch 2,872.32 x 1,797.60 um | 15,332,345 |

The top's figures at 52% assume that both partition rows and the notch shrink by the
partition's 75.60 um, with margins and channels unchanged.

## Use

The tools the project needs are the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and rumur from Debian's packages for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, mutant and coverage checks at both levels, four-state check, partition through placement with the floorplan check, early constraint checks |
| `make bench` | the bench on the RTL through `signoff` |
| `make place-partition`, `make place-top` | synthesis, floorplan, grid, scan and placement of one level |
| `make views-partition`, `make views-top RUN="record N"` | a level through clock tree, routing, ECO and extraction to its GDS and hand-off views (LEF; Liberty, SPEF and clock insertion delay per corner; netlist; stand-alone SDC per mode), and for the top the integration sheet's tables, named after the run `RUN` |
| `make signoff` | every level from its sources, then `signoff run --record` on each level (figures in `runs/signoff.csv`) and the own checks (results in `runs/own_checks.csv`); hours, outside CI |
| `make model` | the Murphi models of the group-reader protocol (outside CI) |

Every stage keeps its database in `build/<design>/` and is redone only when the content of its
inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | bench, four-state check, test inputs |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and the per-level Tcl flow |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, design review, integration |
| `runs/` | run table, run records and pictures |
