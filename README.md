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

![Top level after placement, scan chains in colour](runs/top_place.png)

The design is **not signed off**. It is synthesised and placed at full size at both levels;
clock trees, routing, GDS and sign-off are the next work (section "Status").

## Targets and results

The targets of the specification are listed against the measured figures below. Each figure
names the run that made it in `runs/README.rst`; run 9 is of commit 55119c1 and run 10 of commit 82d1fb1.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 11.625 ns, placed WNS at least -0.58 ns | WNS +1.47 ns, TNS 0 (estimate: ideal clock, placement parasitics, slow corner, scan flops) | run 9 |
| Core clock, top | 11.625 ns, placed WNS at least -0.58 ns | WNS +0.65 ns, TNS 0 (estimate, as above, ideal-clock partition view) | run 10 |
| Cell bus throughput | at most 14 cycles per cell | 14 (`FIGURE cycles_per_cell`, bench run test=workload) | `signoff run --only design,bench` |
| Reader latency | at most 7 cycles | 6 by construction (edge table in the specification); not yet shown by assertion | . |
| Partition cells | about 16,000 | 17,124 at first synthesis (5,426 flops, 77 clock gates) | `make synth-partition` |
| Top's own cells | about 12,000 | 30,483 (5,052 flops) | `make synth-top`, run 10 |
| Partition utilisation | 52% at RTL freeze | outline sized for 52%; 46.1% of the rows after scan and repair | run 5 |
| Channels | at most 40 um | P0/P1 38.64 um, P2/P3 39.84 um | `runs/pnr_floorplan.rst` |
| Trial global route | no overflow | partition 0, top 0 | runs 9 and 10 |
| Static IR drop | 2.0% partition, 1.0% top | not run | . |
| Manufacturability report | three zeros | not run (needs routed databases) | . |
| Sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and early checks | `make ci` |

## Status

Closed in this state of the repository:
- specification, interface datasheet, design-review table and integration notes (`doc/`);
- Python reference model with 31 self-tests and committed vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`), ENGINES = 8;
- self-checking top-level bench of twelve runs that pass on the RTL, with the four-state check;
  mutants caught 28 of 30 at each level (bar 26);
- two Murphi models of the group-reader protocol (`make model`, about 8.5 minutes), whose
  counterexamples became bench tests and two fixes of the reader;
- constraints by level and mode, synthesis, floorplan, power grid, scan swap and stitching, and
  placement of both levels, with content-based stages (`make`);
- CI: lock, design, bench, mutants and early constraint checks at both levels, the partition
  through placement with the floorplan and scan check (about 21 minutes in a clean clone).

Open:
- ENGINES below 8 (two links sharing an engine) is not built, and the parameter has no effect;
- both levels are larger than the plan (partition 1.711 x 1.875 mm, top 5.513 x 3.869 mm)
  because the synthesised area is 44% above the plan's estimate, and the top's own logic is
  2.5 times its planned cell count;
- hold is not repaired, and timing at the fast corner and in shift mode is not run;
- the bench's runs take 37 to 44 s together, over the 40 s aim, mostly the 257 frames of the
  stopped-link test;
- the Murphi pipeline model follows a planned schedule, not the reader as built;
- clock trees, routing, GDS, hand-off views, sign-off, IR drop and the manufacturability report.

## Use

The tools the project needs are the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and rumur from Debian's packages for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench and mutant checks at both levels, four-state check, partition through placement with the floorplan check, early constraint checks |
| `make bench` | the bench on the RTL through `signoff` |
| `make place-partition`, `make place-top` | synthesis, floorplan, grid, scan and placement of one level |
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
