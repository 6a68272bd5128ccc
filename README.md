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

Both levels pass their whole sign-off runs on the layouts of record 35. The partition
(`imarx_partition`), routed to GDS with its hand-off views, ends SIGNOFF PASS with 28 checks,
the kit's extra DRC rules included. The top (`imarx`), routed, repaired by an ECO of its own
and streamed to GDS with the partitions in it, ends SIGNOFF PASS with 30 checks, DRC with the
kit's main rules and LVS included, flat timing of both levels passing beside it. The work is
**not complete**: the manufacturability report, which must read three zeros, still finds clock
trunk wire off Metal4 and Metal5 at both levels (partition 943.80 um, top 273.84 um), and the
top's DRC leaves the kit's extra rules out, as a release does (section "Status").

## Targets and results

The targets of the specification are listed against the measured figures below. Each figure
names the run that made it: runs 1 to 27 are in `runs/README.rst`, records 18 to 35 in
`runs/pnr_route.rst`, and sign-off runs are under `build/signoff/`. Figures of both levels come
from the whole sign-off runs of record 35 (flow of commit 53ff42d), recorded in
`runs/signoff.csv`, and from the own checks on those layouts (`runs/own_checks.csv`), unless a
row names another record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 11.625 ns at the slow corner, hold at the fast corner, 5% OCV | setup +1.716 ns, hold +0.021 ns, both modes, every corner (sign-off, extracted) | record 35, `signoff run` |
| Core clock, top | as above | setup +0.164 ns, hold +0.062 ns (sign-off, extracted, partitions by their timing views); flat across both levels setup +0.164 ns, hold +0.202 ns (slow) and +0.028 ns (fast), +0.028 ns across the partitions' boundary (fast) | record 35, `scripts/flat_timing.sh` |
| Clock balance, top | registers at ports within 0.5 ns of the mean | port skew 0.113 ns (slow), clock pin slew 63.5 ps of 150 (typical), sign-off clocks check; own measures: core_clk registers of the flat top spread by 0.607 ns (slow) and 0.278 ns (fast), partitions' register means 0.158 to 0.306 ns (slow) ahead of the top's; every SRAM clocked at least 0.153 ns before its capture registers | record 35, `scripts/clock_tree.sh` |
| Cell bus throughput | at most 14 cycles per cell | 14 (`FIGURE cycles_per_cell`, bench run test=workload) | `signoff run --only design,bench` |
| Reader latency | at most 7 cycles | 6 for all 25,424 data reads of two runs | `tests/latency/run.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Partition cells | about 16,000 | 17,124 at synthesis (5,426 flops, 77 clock gates) | `make synth-partition` |
| Top's own cells | about 12,000 | 30,483 (5,052 flops) | `make synth-top` |
| Partition utilisation | 52% at RTL freeze | 52.9% of the area that can hold cells on the final layout (580,009 um2 of cells); 46.2% at placement | `scripts/floorplan_measures.tcl`, record 35; `make check-floorplan` |
| Channels | at most 40 um | P0/P1 38.64 um, P2/P3 39.84 um, measured on the final top | `scripts/floorplan_measures.tcl`, record 35 |
| Routing | no overflow, no violation | partition and top: router violations 0 after their trunk stages, antenna 0, sign-off routing and antenna checks pass | record 35 |
| Static IR drop | 2.0% partition, 1.0% top | partition passes sign-off's ir check at 49.1 mW (workload); top 0.229% (VSS) and 0.135% (VDD) at 241.5 mW | `signoff run`, record 35 |
| Manufacturability report | three zeros | trunk wire off Metal4/Metal5: partition 943.80 um on 42 nets, top 273.84 um on 15 nets (not met; 2,678.55 um in record 24, 2,034.90 um in record 34); padding 0 and reserved tracks 0 at both levels | `scripts/manufacturability.tcl`, record 35 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks, the kit's extra DRC rules included; top: SIGNOFF PASS, 30 checks, DRC with the kit's main rules (0 markers) and LVS (12 of 12) included; the top leaves the kit's extra DRC rules out, as a release of a design of over 10,000 cells leaves them out | `signoff run --record`, record 35 |

## Status

Closed in this state of the repository:
- specification, interface datasheet, design-review table and integration notes (`doc/`);
- Python reference model with 31 self-tests and committed vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`), ENGINES = 8;
- self-checking top-level bench of twelve runs that pass on the RTL, with the four-state check;
  mutants caught 28 of 30 at each level (bar 26); coverage 100% of lines and branches;
- two Murphi models of the group-reader protocol (`make model`, about 8.5 minutes);
- constraints by level and mode, synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, ECO, extraction, GDS and hand-off views (`make views-partition`,
  `make views-top`), with content-based stages;
- the partition signed off: SIGNOFF PASS with every check of the command, DRC (the kit's main
  and extra rules) and LVS included, on its routed database and GDS; no padding violation and
  no shape on a reserved Metal5 track;
- the top placed, clocked, routed and repaired: each partition fed by a clock branch of its own,
  balanced to the top's registers at both corners, global route overflow 0, detailed route 0
  router violations, an ECO of its own that keeps the routed wires of the nets it leaves, reads
  the core clock's inputs 0.25 ns early for hold and moves loads that an SRAM separates from
  their driver to a net on their side (`flow/imarx/eco.tcl`), a trunk stage at both levels that
  routes the clock trunk nets again on Metal4 and Metal5 (`flow/common/trunk_stage.tcl`), GDS
  with the partitions' layouts; its whole sign-off run of record 35 ends SIGNOFF PASS: lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, crossings, placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions, levels and goals;
- own checks: manufacturability report, flat timing, clock tree measures (sinks, insertion
  delay, skew, SRAM clock margins, partition balance), floorplan measures (utilisation, channel
  widths), scan shift simulation, four-state check and reader latency check, each seen to fail
  on a bad input; all but the manufacturability report pass on record 35, and their results are
  in `runs/own_checks.csv`;
- CI: lock, design, bench, mutants and coverage at both levels, four-state check, the
  partition through placement with the floorplan and scan check, early constraint checks
  (about 19 minutes in a clean clone).

Open:
- the top's DRC runs the kit's main rules only (`[decks] extra_rules = false` in
  `signoff/imarx.toml`), as a release of a design of over 10,000 cells does, so the layouts of
  records 34 and 35 have not been checked against the extra rules; record 32's had no marker
  counted against all 862 rules in a whole run whose latch-up
  part alone took 3 h 27 min (that run failed only on a stale pending row); the partition's own runs check the extra rules;
- clock trunk wire off Metal4 and Metal5 (record 35): partition 943.80 um on 42 of 488 trunk
  nets, top 273.84 um on 15 of 353, all on Metal2 and Metal3; the trunk stage's first route
  leaves none, but its second route, which mends the violations that the trunk nets' via stacks
  leave with other nets, trunk nets and supply stripes, takes those nets off the two layers
  again; holding the trunk nets fixed during that route is not built (special nets stop the
  router, record 35);
- the partitions' registers are clocked 0.158 to 0.306 ns (slow) ahead of the top's registers
  on the final layouts, against a balance within 0.06 ns after the tree on placement
  parasitics; sign-off's port skew and flat timing pass with it; the SDC sets no clock slew
  limit, so no slew report of its own is due;
- the trunk stage's comment says the router keeps a session's lowest routing layer; that
  rests on the violation counts of record 35, not on the router's source;
- the route stage's antenna rounds legalise every diode, routed ones too, and one moved off its
  wire in record 31 (an open that sign-off's routing check and LVS found); the top's ECO routes
  every net with a diode again (commit 6dec0e9), and the partition keeps the flaw in
  `flow/common/droute.tcl` (its own layout has no open);
- the partition's ECO (`flow/common/eco.tcl`) buffers only the first over-loaded pin of an SRAM
  and takes up every wire when it adds a cell, which stalled at the top; the partition's
  sign-off passes with it, and the top has an ECO of its own;
- the TopMetal1 tracks are made at the technology LEF's pitch of 2.28 um, under the layer's
  width and spacing of 3.28 um; the top's detailed router left one TopMetal1 short over the
  output buffer in record 29 that sign-off's routing check and LVS did not find;
- the top's detailed routing is limited to 20 iterations (``flow/imarx/setup.tcl``);
- ENGINES below 8 is not built, and the parameter has no effect;
- both levels are larger than the plan because the synthesised area is 44% above the plan's
  estimate, and the top's own logic is 2.5 times its planned cell count;
- the bench's runs take 36 to 45 s together, over the 40 s aim.

## RTL freeze

The RTL is frozen at commit 82d1fb1, its last change. The routed partition and the routed top
are built from it, and the sign-off runs, the coverage and the review table have called
for no further change. A later RTL change needs a reason from a report, a review or a failing
test.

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
| `make views-partition`, `make views-top` | a level through clock tree, routing, ECO and extraction to its GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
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
