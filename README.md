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

The design is **not signed off**. The partition (`imarx_partition`) is routed to GDS with its
hand-off views and passes the whole sign-off run (SIGNOFF PASS). The top is routed with no
router violation and streamed to GDS; sign-off on it, before its ECO and without DRC, leaves
setup (-0.204 ns), slew and capacitance, one short and 8 antenna nets open (section "Status").

## Targets and results

The targets of the specification are listed against the measured figures below. Each figure
names the run that made it: runs 1 to 20 are in `runs/README.rst`, records 18 to 27 in
`runs/pnr_route.rst`, and sign-off runs are under `build/signoff/`. Partition figures come from
commit bbcd68f (flow) and its sign-off run recorded in `runs/signoff.csv`. Top figures come
from the routed database of record 26 (flow of commit a3c3b2e) judged in record 27.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 11.625 ns at the slow corner, hold at the fast corner, 5% OCV | setup +1.716 ns, hold +0.018 ns, both modes, every corner (sign-off, extracted) | record 24, `signoff run` |
| Core clock, top | as above | routed, before its ECO: setup -0.204 ns (7 endpoints), hold +0.035 ns (sign-off, extracted, partitions by their timing views); flat across both levels the same setup, hold +0.096 ns at the slow corner | records 26, 27, `scripts/flat_timing.sh` |
| Clock balance, top | registers at ports within 0.5 ns of the mean | partitions' registers within +0.06 ns (slow) and +0.09 ns (fast) of the top's mean after the tree (estimate); sign-off port skew 0.105 ns, clock pin slew 76 ps | records 25, 27 |
| Cell bus throughput | at most 14 cycles per cell | 14 (`FIGURE cycles_per_cell`, bench run test=workload) | `signoff run --only design,bench` |
| Reader latency | at most 7 cycles | 6 for all 25,424 data reads of two runs | `tests/latency/run.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Partition cells | about 16,000 | 17,124 at synthesis (5,426 flops, 77 clock gates) | `make synth-partition` |
| Top's own cells | about 12,000 | 30,483 (5,052 flops) | `make synth-top` |
| Partition utilisation | 52% at RTL freeze | 46.2% of the usable area after scan, port buffers and repair at placement | `make check-floorplan` |
| Channels | at most 40 um | P0/P1 38.64 um, P2/P3 39.84 um | `runs/pnr_floorplan.rst` |
| Routing | no overflow, no violation | partition: overflow 0, router violations 0, antenna 0; top: overflow 0, router violations 0, but sign-off finds 1 short and 8 antenna nets | records 22, 26, 27 |
| Static IR drop | 2.0% partition, 1.0% top | partition passes sign-off's ir check at 49.1 mW (workload); top 0.20% at 241.5 mW | `signoff run` |
| Manufacturability report | three zeros | trunk wire off Metal4/Metal5: partition 2,678.55 um, top 2,223.07 um (not met); padding 0 and reserved tracks 0 at both levels | `scripts/manufacturability.tcl` |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks passed; top: 17 checks pass, slack, electrical, routing, antenna and LVS (the same one short) open, DRC not run | `signoff run --record`, record 27 |

## Status

Closed in this state of the repository:
- specification, interface datasheet, design-review table and integration notes (`doc/`);
- Python reference model with 31 self-tests and committed vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`), ENGINES = 8;
- self-checking top-level bench of twelve runs that pass on the RTL, with the four-state check;
  mutants caught 28 of 30 at each level (bar 26); coverage 100% of lines and branches;
- two Murphi models of the group-reader protocol (`make model`, about 8.5 minutes);
- constraints by level and mode, synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, ECO, extraction, GDS and hand-off views (`make views-partition`), with
  content-based stages;
- the partition signed off: SIGNOFF PASS with every check of the command, DRC and LVS
  included, on its routed database and GDS; no padding violation and no shape on a reserved
  Metal5 track;
- the top placed, clocked and routed: each partition fed by a branch of its own, balanced to the
  top's registers at both corners (27 to 46 hold buffers after the tree, where there were
  1,535), global route overflow 0, detailed route 0 router violations, GDS with the partitions'
  layouts; sign-off passes equivalence, RTL, structure, crossings, placement, macros, grid,
  power, IR, corners, parasitics, clocks, SDC, constraints, exceptions and levels on it;
- own checks: manufacturability report, flat timing, scan shift simulation, reader latency
  check, each seen to fail on a bad input; their results are in `runs/own_checks.csv`;
- CI: lock, design, bench, mutants and coverage at both levels, four-state check, the partition
  through placement with the floorplan and scan check, early constraint checks (about 18
  minutes in a clean clone).

Open:
- the top's ECO: its full reroute stalled on one thread after eight iterations (69 violations)
  and was stopped, so the top's figures come from the routed database before it (record 27),
  written out and streamed by hand with the flow's own final script and stream command;
  setup -0.204 ns on 7 endpoints, slew and capacitance on 16 pins, one short on TopMetal1 and
  8 antenna nets stay open, and the top's DRC was not run;
- the ECO buffers only the first over-loaded pin of an SRAM (it skips a driver it has handled),
  so five more ``A_DOUT`` pins of the output buffer stay over 64 fF at 1.2 x RC;
- the three fixes of record 27 (branch nets named apart from their buffers, the partition LEF
  given whole to the GDS merge) are committed but the top has not been built with them yet;
  sign-off ran on the database with its nets renamed by a one-off script;
- ``core_clk`` and ``hclk`` entered 0.48 um apart on the north edge in the routed top of record
  26, since the fabric pins moved to the notch; the floorplan now sets them 19.2 um apart,
  which no routed top has yet;
- the top's detailed routing is limited to 20 iterations (``flow/imarx/setup.tcl``); the route of
  record 26 ended in 5;
- clock trunk wire off Metal4 and Metal5, drawn by the detailed router for pin access and
  short jogs: partition 2,678.55 um, top 2,223.07 um;
- the flow's own antenna loop after detailed routing can move diodes that are already routed
  (`flow/common/droute.tcl`); the ECO stage has the fix, and this build has no open;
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
