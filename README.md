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

![Top level, final layout of record 51 (build/imarx/final.png)](runs/top_route.png)

## Main after release 1.1

Main changes the RTL of release 1.1 in the group reader, the group state machine and the frame
tracker (specification, sections 3.2 and 4.2 to 4.7). The reader delivers a queued cell of a
link that has left ACTIVE only while the writer cannot have reached its slot, and no link starts
or joins while a slot of it is still in the reader. A waiting group is looked at again after
every event that can end its wait. A leaving member that has stopped writing leaves at once.
Joins ahead are admitted up to 132 unread slots, and the STARVED rule counts only the slots that
no look-ahead has taken. A step held by a limit keeps its group, and a step held by the bank
limit, or spent on a boundary, a skip or a wait, issues the standby group's look-ahead. The
reader keeps at most 10 slots of a link inside it and allows 12 look-aheads and queued moves,
with a move queue of 12 entries. ``GROUP`` shows the next position while the group waits, and a
reduced M makes the frame tracker hunt again at the next expected ICP position. No join,
refusal or start is decided on a snapshot that the reader took between a link's FRAME and
WRITTEN events (specification, section 4.6). Each change has a test that fails on the RTL before
it, in the bench, or for the standby look-ahead and the limit of 12 in the rate tests of
`tests/reader_rate/run.sh`. The link limit of 10 slots has no test of its own (Open).

With seven one-link groups and a user cell in every seventh slot, the cell bus takes 14.18,
14.00 and 14.35 cycles a cell (seeds 1 to 3), within the specification's 14 x 66 / 64 = 14.44
for the ICP and boundary turns; release 1.1 took 15.40. Three groups of two links take 14.18
with each seed, within 14.33 (`tests/reader_rate/run.sh` on commit 83cf958).

The upper part of the top is 48.48 um wider than in release 1.1, so the notch is 2,823.84 x
1,797.60 um with the same bounding box, and the output buffer's pins face down, towards the
read-data multiplexers and the cell bus stage. The larger reader needs both to route (specification,
section 8.3; design review R19). The global route stage gives a spare group to any cell that
its repair placed out of reach of every complete group (specification, section 8.6).

The join test `joinphase` sweeps the joining link's lead from 28 to 43 octets at M = 256 in
16 groups at once, joins the eight links of one partition in one byte phase so that their
WRITTEN events queue 8 cycles behind their FRAME events, and joins 7 pairs 128 slots ahead at
M = 32. It runs in the top's extra bench, since the design bench holds the twelve runs that
sign-off allows, so it does not count at a release.

Record 51 (`runs/pnr_route.rst`) is the layout of main at commit 6c738ba, built from synthesis
on an empty build folder at twelve threads. The partition ends SIGNOFF PASS with 29 checks
(setup +1.719 ns, hold +0.0235 ns, run 86) and the top SIGNOFF PASS with 30 checks (setup
+0.392 ns, hold +0.081 ns, LVS 12 of 12, run 92). Every standard cell of the final top stands
within 193.8 um of a complete spare group, and the manufacturability report gives three zeros
at both levels. Of the 11 own checks, 10 pass, and `scan_enable_timing` fails on the partition
alone at its own budget, so the design is not signed off in full (targets table).

## Release 1.2

Release 1.2 is commit 2d69df8 (tag v1.2): main's RTL and flow with the layout of record 51.
`make SIGNOFF_JOBS=6 release` at that commit on record 51's build ended SIGNOFF PASS at both
levels under the release bars, nothing open: the partition with 30 checks and the top with
31 checks, `record` among them (`runs/release_partition_excerpt_51.txt`,
`runs/release_top_excerpt_51.txt`). Commit 2d69df8 holds the sign-off runs' `runs/signoff.csv`,
and the own checks' results of the same build are in `runs/own_checks.csv` from the commit after
it. Two targets stay missed, and `signoff/pending` lists both: `scan_en` misses its `func`
budget at the slow corner in the partition alone, and the fabric ports stand on the notch's west
edge instead of the north edge. `make signoff` therefore ends with status 1, on
`scan_enable_timing`.

The release is rebuilt from its tag in an empty build folder:

    git checkout v1.2
    make -j 2 THREADS=12 SIGNOFF_JOBS=6 signoff
    git checkout -- runs/signoff.csv runs/own_checks.csv
    make release

Record 51 was built at twelve threads, and its top was built twice (`runs/pnr_route.rst`), so
such a rebuild has not been run and may differ from it in small figures.

## Release 1.1

Release 1.1 is commit 28f43c7 (tag v1.1). It adds to release 1.0, with the same RTL, spare
cell groups at both levels for later changes in metal only, decap cells, a diode on the own
net of every gate on a partition input, and a trunk stage that repairs the nets it routes
again and mends the nets that the extraction leaves partly annotated. Its layout is record 44:
one `make -j 2 THREADS=8 SIGNOFF_JOBS=6 signoff` from a clean checkout of commit fedb1d1 in an
empty build folder (175 minutes, make's status 0). Both levels ended SIGNOFF PASS: the
partition with 29 checks (setup +1.743 ns, hold +0.025 ns, the kit's extra DRC rules
included), the top with 30 (setup +0.398 ns, hold +0.087 ns, DRC, LVS 12 of 12, `levels`,
`parasitics` and both goals among them), and all 9 own checks passed. Commit 28f43c7 holds
that run's `runs/signoff.csv` and `runs/own_checks.csv`, and `make release` in a clean checkout
of it, on the same build, ended SIGNOFF PASS at both levels under the release bars
(partition 30 checks, top 31, `record` among them, nothing open; 37 minutes). The top's DRC with the kit's extra rules on record
44's own top GDS passed (862 rules, `drc_violations` 0, 74 minutes at `-j 8`; two M4.d items
in its report databases stand inside a partition's outline, which that run leaves to the
partition's own run, `runs/top_extra_drc_excerpt_44.txt`). The run's record is `runs/pnr_route.rst` (record 44).

| Addition | Partition (each) | Top |
|---|---|---|
| spare groups of 12 cells (specification, section 8.6) | 37 groups, 444 cells (1.9% of the other standard cells), 148 tie cells | 72 groups (69 at placement, 3 after the clock tree), 864 cells (2.2%), 288 tie cells |
| farthest standard cell from a complete group (at most 200 um) | 194.9 um | 191.4 um |
| decap cells (`sg13g2_decap_8`, `sg13g2_decap_4`) | 6,279 cells, 77,332 um2 | 58,793 cells, 742,315 um2 |
| input gates with a diode on their own net | 108 of 108 gates on the 112 inputs; 51 diodes placed by the ECO's step, 20 of them beyond the near distance (farthest 177.4 um), none by the trunk stage | . |
| repairs by the trunk stage after its routes | 0 (735 nets routed again since the ECO, none over slew, capacitance or fanout, worst hold +0.032 ns) | 0 (422 nets routed again, the same, worst hold +0.073 ns) |
| nets that the extraction left partly annotated after the trunk stage's routes | 0 | 1 (`spare_g38_tie1_net`): still partly annotated after its wire was written again from the driver (round 1), whole after a route (round 2) |

The partition's utilisation at placement is 52.2% without the spare cells and 53.3% with them (502,315 and 512,989 um2 on 962,434 um2 of rows that can hold cells, `make check-floorplan`, record 42, whose placement, and whose whole final partition layout, record 44 repeats byte for byte); on the final layout 59.5% and 60.6% (record 44).

One figure of release 1.0 is not kept: at the fast corner `u_partition1`'s registers reach
their mean clock arrival 0.105 ns after the top's own registers, 0.005 ns beyond the aim of
0.1 ns (record 44, `scripts/clock_tree.sh`); see Open below.

Release 1.1 is rebuilt from its tag, in an empty build folder, as record 44 was built:

    git checkout v1.1
    make -j 2 THREADS=8 SIGNOFF_JOBS=6 signoff
    git checkout -- runs/signoff.csv runs/own_checks.csv
    make release

`make signoff` writes the new run's figures over `runs/signoff.csv` and `runs/own_checks.csv`;
restoring them lets `make release` hold the rebuilt layout to the committed figures. The build
does not repeat itself exactly (records 42 and 43 parted at the partition's clock tree stage,
`runs/pnr_route.rst`, record 44), so a rebuild may differ from record 44 in small figures.

## Release 1.0

Release 1.0 is commit 3a393ca (tag v1.0). Its layout is record 41: one `make -j 2 THREADS=8
SIGNOFF_JOBS=6 signoff` from a clean checkout of commit abe5302 in an empty build folder. Both
levels ended SIGNOFF PASS, and `make release` on a clean checkout of 3a393ca, on the same
build, ended SIGNOFF PASS at both levels with nothing open. The top's DRC with the kit's extra
rules, run on record 40's GDS, whose geometry equals record 41's, found 0 markers in 862 rules.

Release 1.0 is rebuilt from its tag, in an empty build folder, as record 41 was built:

    git checkout v1.0
    make -j 2 THREADS=8 SIGNOFF_JOBS=6 signoff
    git checkout -- runs/signoff.csv runs/own_checks.csv
    make release

In that version, `make signoff` builds both levels from their sources and then runs both
levels' whole sign-off with `--record` and every own check. Its sign-off targets are phony, so
it repeats both runs each time it is called, even when nothing has changed. The runs write
their figures over `runs/signoff.csv` and `runs/own_checks.csv`, and `git diff runs/` shows
how far they moved from the committed ones, which record 41 left unchanged in
`runs/signoff.csv`. Restoring the two files lets `make release` hold the rebuilt layout to the
committed figures. In record 41, `make signoff` took 131 minutes and `make release` 35.

## Targets and results

The targets of the specification are listed against the measured figures of record 51 below,
the layout of main at commit 6c738ba. Figures come from its sign-off runs (runs 86 and 92,
`runs/signoff.csv`, `runs/partition_signoff_excerpt_51.txt`, `runs/top_signoff_excerpt_51.txt`)
and from the own checks of its build (`runs/own_checks.csv`), unless a row names another run.
Release 1.1's figures (record 44) are in `runs/pnr_route.rst` and in the excerpts numbered 44.
Runs are listed in `runs/README.rst` and recorded in `runs/pnr_route.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Outline at RTL freeze | `die_area_um2` at most 3,079,000 (partition) and 20,496,000 (top, bounding box) | partition 1,711.20 x 1,799.28 um, 3,078,928 um2; top bounding box 5,512.80 x 3,717.84 um, 20,495,708 um2 (the L itself covers 15,419,574 um2) | sign-off goals |
| Core clock, partition | 11.625 ns at the slow corner, hold at the fast corner, 5% OCV | setup +1.719 ns, hold +0.0235 ns, both modes, every corner (sign-off, extracted) | `signoff run`, run 86 |
| Core clock, top | as above | setup +0.392 ns, hold +0.081 ns (sign-off, partitions by their timing views); flat across both levels setup +0.392 ns, hold +0.117 ns (slow) and +0.035 ns (fast), +0.161 ns across the partitions' boundary at the fast corner | `signoff run`, run 92; `scripts/flat_timing.sh` |
| Clock balance, top | registers at ports within 0.5 ns of the mean | port skew 0.206 ns, clock pin slew 45.0 ps of 150 (typical); the partitions' register means stand +0.018 to +0.104 ns (slow) and +0.035 to +0.068 ns (fast) from the top's registers: **`u_partition1` at the slow corner misses the aim of 0.1 ns by 0.004 ns**, the rest within it; every SRAM clocked at least 0.151 ns (fast; 0.116 ns derated) before its capture registers | `signoff run`, `scripts/clock_tree.sh` |
| Cell bus throughput | at most 14 cycles per cell | 14 (`FIGURE cycles_per_cell`, bench run test=workload) | `signoff run` |
| Cell bus throughput, seven one-link groups with a user cell in every seventh slot | at most 14 cycles per cell, raised to 14 x 66 / 64 = 14.44 for the ICP and boundary turns (specification, section 4.3) | 14.18, 14.00 and 14.35 (seeds 1 to 3); three groups of two links 14.18 with each seed, against 14.33. Release 1.1's RTL took 15.40 (seed 1) | `tests/reader_rate/run.sh`, main at 83cf958 |
| Pin sides | AHB-Lite, clocks and scan on the north edge; only the cell bus on the notch's inner edges | **miss**: only `core_clk` and `hclk` on the north edge; the other 133 fabric ports on the notch's west edge at x = 2,640.48 um, y = 3,344.04 to 3,454.92 um. With the ports on the north edge, record 46's top overflowed 1,528 times at global route; record 49's top, on the present floorplan, routed with no violation through its ECO, but is not signed off | `scripts/pin_sides.tcl` holds the ports to the specification's pin table; records 46 and 49 |
| `scan_en` timing | the port budgets (1.0 ns in `func`, 10 ns in `shift`) | not timed by sign-off (case analysis in both modes). Flat across both levels: `func` +0.087 ns (slow) and +6.531 ns (fast), `shift` +19.462 / +25.906 ns. **Miss** in the partition alone at its own budget, `func` slow corner: -2.551 ns at `u_bank_port1.u_capture_gate` (through the fan-out buffers to a clock gate) | `scripts/scan_enable_timing.sh` |
| Spare cells | every standard cell within 200 um of a complete spare group (specification, section 8.6) | partition: farthest 193.4 um, 37 groups. Top: farthest 193.8 um (`place13454`), 73 complete groups, 876 cells | `scripts/floorplan_measures.tcl` |
| Reader latency | at most 7 cycles | 6 for all 11,242 and 6,125 data reads of the check's two runs | `tests/latency/run.sh` |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 100% with the extra benches, 99.7% and 99.7% by the design bench alone; 2 of 881 points are left out of the count with a written reason | `signoff run` |
| Partition cells | about 16,000 | 17,124 at the first synthesis (5,426 flops, 77 clock gates) | `make synth-partition` |
| Top's own cells | about 12,000 | 30,483 at the first synthesis (5,052 flops); 34,924 cells and 771,705 um2 with the two SRAMs at the synthesis of record 51 | `make synth-top` |
| Partition utilisation | 52% at RTL freeze | 52.2% at placement without the spare cells, 53.3% with them (502,315 and 512,989 um2 on 962,434 um2 of rows that can hold cells, record 42); 61.1% on the final layout, 60.0% without the spare cells (tree, hold repair and diodes included) | `make check-floorplan`; `scripts/floorplan_measures.tcl` |
| Channels | at most 40 um | P0/P1 38.64 um, P2/P3 39.84 um | `scripts/floorplan_measures.tcl` |
| Routing | no overflow, no violation | partition: overflow 0, router violations 0 after its trunk stage; top: overflow 0 after 6 extra iterations, detailed route 0 violations, 0 after the ECO and the trunk stage in the router's own check; sign-off's routing, antenna and LVS checks pass at both levels | runs 85 and 90 to 92 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.088% (VSS) and 0.080% (VDD) at 41.9 mW; top 0.103% (VDD) and 0.091% (VSS) at 215.5 mW, the partitions' power included | `signoff run` |
| Manufacturability report | three zeros | 0.00 um of clock trunk wire off Metal4 and Metal5, 0 padding violations and 0 shapes on reserved Metal5 tracks at both levels | `scripts/manufacturability.tcl` |
| Top DRC with the kit's extra rules | no marker | started on record 51's top GDS at the lowest priority and not finished within this work: one of its six extra decks was still running, and the report databases written by then held one M4.d item (a Metal4 piece of 0.114 um2 at x 1,749.5 um, y 3,623.2 um) inside `u_partition0`'s outline, 1.8 um from its east edge, where record 44's run left two such items to the partition's own run. Release 1.1: PASS, 862 rules, `drc_violations` 0, on record 44's own top GDS (`runs/top_extra_drc_excerpt_44.txt`) | `signoff/imarx_extra_drc.toml` |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks, the kit's extra DRC rules included (run 86); top: SIGNOFF PASS, 30 checks, LVS 12 of 12, DRC with the kit's main rules (run 92) | `signoff run --record` |
| Release | `signoff run --release` SIGNOFF PASS at both levels, nothing open | release 1.2: `make release` at 2d69df8 on record 51's build, partition SIGNOFF PASS with 30 checks, top SIGNOFF PASS with 31 checks (`runs/release_partition_excerpt_51.txt`, `runs/release_top_excerpt_51.txt`) | `make release` |

## Status

Closed in this state of the repository:
- specification, interface datasheet, design-review table and integration notes (`doc/`),
  checked against the RTL and the SDCs;
- Python reference model with 31 self-tests and committed vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`); one delineation engine a link (`ENGINES` = 8) is the only
  built form, and elaboration stops for any other value (specification, section 2.2);
- self-checking top-level bench of twelve runs that pass on the RTL, with the four-state check,
  and two extra benches for the mutant and coverage checks; by the design bench alone, which is
  what a release counts, mutants caught 28 of 30 and 20 of 20 in control logic at the partition
  and 27 of 30 and 17 of 20 at the top (bars 26 and 14), and coverage of lines and branches is
  100% at the partition and 99.7% at the top (run 92);
- two Murphi models of the group-reader protocol, with the moves of a link that has left
  ACTIVE (`make model`, 15 runs, 17 minutes on a shared machine);
- constraints by level and mode, synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, one ECO for both levels, a trunk stage, extraction, GDS and hand-off views
  (`make views-partition`, `make views-top`: GDS, LEF with antenna values, Liberty and SPEF at
  three corners, clock arrival, stand-alone SDC per mode, integration tables), with stages and
  sign-off runs redone only when the content of their inputs changes;
- spare cell groups at both levels, every standard cell within 200 um of a complete group
  (specification, section 8.6); decap cells at both levels; a diode on the own net of every
  gate on a partition input; the trunk stage's repair of the nets it routes again and its mend
  of nets that the extraction leaves partly annotated (`runs/trunk_repair.rst`);
- own checks: manufacturability report, flat timing, clock tree measures, floorplan measures,
  pin sides, `scan_en` timing, scan shift simulation, four-state check and reader latency
  check, each seen to fail on a bad input;
- CI: lock, design, bench, mutants and coverage at both levels, four-state check, partition
  elaboration by `ENGINES`, the partition through placement with the floorplan check, early
  constraint checks;
- releases 1.0, 1.1 and 1.2 (sections above);
- the layout of main, record 51: both levels SIGNOFF PASS (runs 86 and 92), LVS and DRC
  clean, every cell within 200 um of a complete spare group, the manufacturability report's
  three zeros at both levels, and 10 of the 11 own checks passing.

Open:
- the cause of record 48's LVS short between `net11543` and `_23766_`, which neither the
  router's check nor the DRC check showed, was never traced; record 51's two tops, routed anew,
  passed LVS with 12 of 12 items, so nothing shows whether it can come back;
- the global route stage gives a spare group to a repair cell out of reach, but the ECO's and
  the trunk stage's new cells get none; in record 51 none stood out of reach (farthest 193.8 um);
- at the top, three mutants of the reader's standby look-ahead (25, 101 and 106) survive the
  design bench; the rate tests that exercise that look-ahead are outside the bench and were not
  run against them;
- `joinphase` runs only in the top's extra bench, because the design bench holds the twelve
  runs that sign-off allows, so it does not count at a release;
- in record 51 `u_partition1`'s registers reach their mean clock arrival 0.104 ns after the
  top's own registers at the slow corner, 0.004 ns beyond the aim of 0.1 ns;
- the top's own logic is 34,924 cells at synthesis (record 51), close to the size check's 36,000;
- the reader's link limit of 10 slots has no directed test, and no bench run loses a cell of a
  departed link and then delivers a later one, so the bench's limit for such a link (a delivered
  cell at most 9 cells after the first lost one) is reached by no run; it was seen to fail on a
  bad input only in a scoreboard harness outside the bench;
- the margin of one slot that keeps a queued move of a departed link intact (specification,
  section 4.4) rests on the latency of the WRITTEN event, estimated at up to about 30 cycles
  and not measured; the Murphi models assume at most one commit during a move's reads and do
  not check it;
- the rate tests (`rate`, `pairrate`) stay outside the bench's twelve runs, since sign-off
  allows at most twelve;
- the fabric ports are not on the north edge that the requirements give (targets table);
- `scan_en` misses its `func` budget at the slow corner in the partition alone at its own
  budget, by 2.551 ns; flat across both levels it meets it by 0.087 ns (record 51);
- release 1.1 misses one figure of release 1.0: at the fast corner `u_partition1`'s registers
  reach their mean clock arrival 0.105 ns after the top's own registers, against the aim of
  0.1 ns (record 44). Record 45, a clean build with the branches padded by both corners, meets
  the aim for all four partitions, `u_partition2` by 0.06 ps at the fast corner (+0.09994 ns),
  but it failed the manufacturability report on a trunk net that the trunk stage now keeps on
  Metal4 and Metal5 (c67ffe2), so no release was made on it, and no clean build holds both
  changes yet. Whole padding buffers leave a partition about 0.05 ns from the top at best (a
  buffer moves it 0.098 ns slow and 0.045 ns fast, and the fast offset stands 0.06 to 0.11 ns
  above the slow one), and the offsets move by up to 0.07 ns after the tree stage and by up to
  0.05 ns after the ECO's first extraction, so the margin to 0.1 ns rests on chance. A trim
  measured on per-corner parasitics once the clock wires are final is not built; with the
  trunk stage's change on a copy of record 45's build (run 60) the means stand -0.080 to
  +0.032 ns (slow) and +0.035 to +0.093 ns (fast) (`runs/pnr_route.rst`, record 45);
- the top's DRC with the kit's extra rules passed on record 44's GDS, but its report databases
  hold two M4.d items (Metal4 pieces of 0.135 and 0.114 um2 at x 3,763.58 um, y 1,777.3 and
  1,791.6 um) inside `u_partition3`'s outline, which that run leaves to the partition's own
  run; the partition's own run with the extra rules found no item on the same partition GDS.
  They are the partition's Metal4 patches on the via stacks of the pins `cfg_rdata[1]` and
  `rd_addr[12]`, about 0.146 and 0.147 um2 with their via landings by the shapes'
  coordinates; that the top run left the landings out is a reading, not confirmed
  (`runs/top_extra_drc_excerpt_44.txt`). The same run on record 45's GDS, from the same
  partition DEF, held no item (`runs/top_extra_drc_excerpt_45.txt`); why was not traced;
- the build does not repeat itself exactly: records 42 and 43 part at the partition's clock
  tree stage, where `optimize_mirroring` oriented two registers differently with every cell at
  the same place; three runs of the command on one database in separate processes agreed, so
  what makes it choose differently was not found, and the flow still runs it (record 44 repeats
  record 42's partition byte for byte);
- record 43's top met setup by +0.004 ns; the top's ECO now keeps 0.10 ns at 1.2 times RC,
  and the tops of records 44, 48 and 51 met it by +0.398, +0.070 and +0.392 ns, so the margin
  left at sign-off varies by over 0.3 ns from build to build;
- the extraction splits some routed nets in two although LVS finds them whole (a load pin
  taken as the junction); the trunk stage mends the ones seen by writing the wire again from
  its driver or by a route, and stops where neither serves (FLW-0055) or where the wire holds
  what the rewrite does not handle (FLW-0056: a non-default rule, a block via, a segment
  without the default width and extension, a net driven by a port); the defect inside the
  extraction was not traced, and the third round has not been seen in a run of the stage;
- the partition's input step places diodes only and does not look for layer jumps; where the
  rows beside the east edge's pins are full, the legaliser takes a diode beyond the near
  distance, 28 of 108 gates in record 51 (farthest 206.3 um) and 20 in records 42 and 44
  (farthest 177.4 um against 87.4 um for a hold buffer; 14 in record 43).
  Each such diode stands on the gate's own net, so the kit's deck and the strict deck read it
  as protection: the strict deck (recipe in `runs/top_strict_antenna_excerpt.txt`, outside
  sign-off) found no gate over the ratio of 200 on record 44's partition GDS (31 rule
  categories, no item, 8 minutes), and on its top GDS two gates of one top cell,
  `place10912` (`sg13g2_buf_1`, input net `_04523_`), at 200.06, mostly Metal4, without a
  diode (8 items on Ant.b_Metal4 to Ant.b_TopMetal2, 25 minutes), within the 220 that the
  kit notes let stand (record 43: one other cell at 200.96). On record 45's top GDS the same
  deck found two gates at 286.71, above that allowance, without a diode at the Metal4 step: the
  hold buffer `hold5685` inside `u_partition3`, on its input `cfg_addr[3]`, whose top net
  (`net14529`, 2.86 mm, a boundary diode 56 um from the pin) differs from record 44's. Sign-off's
  antenna check passed; why neither the partition's input diode nor the top's boundary diode
  counts at that step was not traced (`runs/pnr_route.rst`, record 45);
- the trunk stage repairs hold only where it is negative, not to the ECO's margin: a hold
  repair that added nothing legalised every cell and left the router short of four pins
  (`runs/trunk_repair.rst`); its stop after three rounds without success (FLW-0047) has not
  been seen, only the stop on a `dont_touch` driver;
- at the top, three spare groups are added after the clock tree is built, for the register
  root's delay chain along the north margin, where no cell stood at placement; they are on no
  tree and no chain, like the others;
- at the top the test enable of `u_partition2`'s `rd_data` clock gate inverted survives,
  which no top output can show (specification, section 11.3); five top mutants are
  counted as caught by a time-out of the workload run, not by a failing check; the extra
  benches' catches count only outside a release; the contention runs' seeds were chosen among
  those whose phases overflow a write queue under strict priority;
- the trunk stage's antenna rounds route with nothing held, because the router crashed
  (segmentation fault writing pin access points) when it joined a diode with the trunk nets
  held (record 38);
- both levels are larger than the plan because the synthesised area is 28% above the plan's
  estimate at placement, and the top's own logic is 2.5 times its planned cell count;
- the bench's twelve runs simulate 12.5 ms together; their wall time follows the machine's
  load, against the 40 s aim: 25.3 s (partition) and 25.7 s (top) of simulation in record 43;
- `make signoff` runs the own checks every time, also when neither level's sign-off runs again.

## RTL freeze

The RTL is frozen at commit 6548c2c, which makes `imarx_partition` stop at elaboration for any
`ENGINES` but 8. A review of the landed design found that a parameter which silently does
nothing is a defect, and that is the change's reason; it adds no logic, and the RTL is
otherwise that of commit 82d1fb1. A later RTL change needs a reason from a report, a review or a
failing test.

At freeze the partition's standard cells take 502,279 um2 after scan, port buffers and
placement repair, 52.2% of the 962,434 um2 of rows that can hold cells by the specification's
definition (`make check-floorplan`, record 38). The outlines of record 37 and record 38 are
listed below. `die_area_um2` is the bounding box, which sign-off counts and the goals bound;
the top's L covers less.

| Level | Outline, record 37 | die_area_um2, record 37 | Outline, record 38 | die_area_um2, record 38 | Goal |
|---|---|---|---|---|---|
| partition | 1,711.20 x 1,874.88 um | 3,208,295 | 1,711.20 x 1,799.28 um | 3,078,928 | at most 3,079,000 |
| top | 5,512.80 x 3,869.04 um, notch 2,872.32 x 1,873.20 um; the L 15,948,814 um2 | 21,329,244 | 5,512.80 x 3,717.84 um, notch 2,872.32 x 1,797.60 um; the L 15,332,426 um2 | 20,495,708 | at most 20,496,000 |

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
| `make -j 2 signoff` | every level from its sources, then `signoff run --record` on each level whose inputs changed (figures in `runs/signoff.csv`) and the own checks (results in `runs/own_checks.csv`); the partition's sign-off run goes beside the top's build under `-j 2`; 131 minutes in record 41, 172 in record 42, 175 in record 44 and 170 in record 45 (`THREADS=8 SIGNOFF_JOBS=6`), outside CI |
| `make release` | after `make signoff` and a commit of its record: `signoff run --release` at both levels side by side, which compares every figure with `runs/signoff.csv` and allows nothing open; reports in `build/signoff/release/` (35 minutes in record 41) |
| `make model` | the Murphi models of the group-reader protocol (outside CI) |
| `signoff run signoff/imarx_extra_drc.toml --only drc -j 8 --out build/signoff/imarx_extra_drc` | the top's DRC with the kit's extra rules, after `make views-top` (74 minutes at `-j 8` in record 44; 3 to 4.5 hours at `-j 6` before) |
| `python3 scripts/timing_excerpt.py N` | the worst setup and hold paths of record N, of both levels and of flat timing, after the sign-off runs (`runs/timing_paths_excerpt.txt`) |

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
