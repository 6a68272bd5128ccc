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

![Top level after detailed routing, record 38](runs/top_route.png)

Record 38 builds both levels at the outline of RTL freeze, the partition at 52% utilisation
(1,711.20 x 1,799.28 um) and the top on its views (bounding box 5,512.80 x 3,717.84 um), from
synthesis in an empty build folder at 8 threads. Both outline goals of the specification are
met. Neither level is signed off yet. The partition's whole sign-off run ends SIGNOFF OPEN with
28 checks passed and one item open, two scan inputs without a port buffer, whose flow fix is
committed but not built. The top's run ends SIGNOFF OPEN with 29 checks passed and only `levels` open, because the partition's run is open. The top's clock trunk has 398.16 um
of wire on TopMetal1 over the output buffer's SRAM, against a manufacturability figure that
must be zero. The open items are listed under "Status", each with its figure in
`signoff/pending`. The design has not yet had its one `make signoff` from a clean checkout.

## Targets and results

The targets of the specification are listed against the measured figures below. Figures come
from the whole sign-off runs of record 38 (`runs/signoff.csv`, `runs/partition_signoff_excerpt.txt`,
`runs/top_signoff_excerpt.txt`) and the own checks on those layouts (`runs/own_checks.csv`),
unless a row names another run. Runs are listed in `runs/README.rst` and recorded in
`runs/pnr_route.rst`. The layouts were built by the flow of commit 3cf7000 (partition) and b1adc77 (top) with the RTL of
the freeze commit 6548c2c.

| Target | Required | Measured | Run |
|---|---|---|---|
| Outline at RTL freeze | `die_area_um2` at most 3,079,000 (partition) and 20,496,000 (top, bounding box) | partition 1,711.20 x 1,799.28 um, 3,078,928 um2; top bounding box 5,512.80 x 3,717.84 um, 20,495,708 um2 (the L itself covers 15,332,426 um2) | sign-off goals, record 38 |
| Core clock, partition | 11.625 ns at the slow corner, hold at the fast corner, 5% OCV | setup +1.742 ns, hold +0.031 ns, both modes, every corner (sign-off, extracted) | record 38, `signoff run` |
| Core clock, top | as above | setup +0.344 ns, hold +0.094 ns (sign-off, partitions by their timing views); flat across both levels setup +0.344 ns, hold +0.223 ns (slow) and +0.065 ns (fast), +0.160 ns across the partitions' boundary at the fast corner (+0.020 ns in record 37) | record 38, `signoff run`, `scripts/flat_timing.sh` |
| Clock balance, top | registers at ports within 0.5 ns of the mean | port skew 0.067 ns (slow), clock pin slew 45.4 ps of 150 (typical); the partitions' register means stand +0.032 to +0.136 ns (slow) and +0.040 to +0.093 ns (fast) after the top's registers (record 37: 0.204 to 0.347 ns and 0.077 to 0.134 ns ahead), against an aim of 0.1 ns; every SRAM clocked at least 0.162 ns (fast; 0.126 ns derated) before its capture registers | record 38, `scripts/clock_tree.sh` |
| Cell bus throughput | at most 14 cycles per cell | 14 (`FIGURE cycles_per_cell`, bench run test=workload) | `signoff run --only design,bench` |
| Reader latency | at most 7 cycles | 6 for all 16,135 data reads of two runs | `tests/latency/run.sh` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, record 38 |
| Partition cells | about 16,000 | 17,124 at the first synthesis (5,426 flops, 77 clock gates) | `make synth-partition` |
| Top's own cells | about 12,000 | 30,483 at the first synthesis (5,052 flops) | `make synth-top` |
| Partition utilisation | 52% at RTL freeze | 52.2% at placement (502,279 um2 on 962,434 um2 of rows that can hold cells); 59.5% on the final layout (576,807 um2 of cells on 969,704 um2 that can hold them, tree, hold repair and diodes included) | `make check-floorplan`; `scripts/floorplan_measures.tcl`, record 38 |
| Channels | at most 40 um | P0/P1 38.64 um, P2/P3 39.84 um | `scripts/floorplan_measures.tcl`, record 38 |
| Routing | no overflow, no violation | partition: global route overflow 0, router violations 0 after its trunk stage; top: global route overflow 0, detailed route 0 violations after eight iterations, 0 after the trunk stage; sign-off routing and antenna checks pass at both levels | record 38 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.086% (VSS) and 0.076% (VDD) at 48.5 mW; top 0.144% (VSS) and 0.127% (VDD) at 239.9 mW, the partitions' power included | `signoff run`, record 38 |
| Manufacturability report | three zeros | partition: trunk wire off Metal4/Metal5 0.00 um, padding 0, reserved tracks 0; top: trunk wire off Metal4/Metal5 398.16 um in 2 segments on TopMetal1 (miss), padding 0, reserved tracks 0 | `scripts/manufacturability.tcl`, record 38 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 28 checks pass (the kit's extra DRC rules included), `electrical` open on its port-buffer item; top: SIGNOFF OPEN, 29 checks pass, DRC with the kit's main rules (590, 0 markers), LVS (12 of 12) and both goals among them, `levels` open on the partition's run | `signoff run --record`, record 38 |

## Status

Closed in this state of the repository:
- specification, interface datasheet, design-review table and integration notes (`doc/`);
- Python reference model with 31 self-tests and committed vectors (`model/`, `tests/cases/`);
- full RTL of both levels (`rtl/`); one delineation engine a link (`ENGINES` = 8) is the only
  built form, and elaboration stops for any other value (specification, section 2.2);
- self-checking top-level bench of twelve runs that pass on the RTL, with the four-state check,
  and two extra benches for the mutant and coverage checks; mutants caught 30 of 30 and 20 of 20
  in control logic at the partition, 29 of 30 and 20 of 20 at the top (bars 26 and 14; the
  design bench alone 28 of 30 at each level and 19 of 20 in the top's control logic); coverage
  100% of lines and branches (record 38);
- two Murphi models of the group-reader protocol (`make model`, about 8.5 minutes);
- constraints by level and mode, synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, one ECO for both levels, extraction, GDS and hand-off views (`make
  views-partition`, `make views-top`: GDS, LEF with antenna values, Liberty and SPEF at three
  corners, clock arrival, stand-alone SDC per mode, integration tables), with content-based
  stages;
- both levels built at the outline of RTL freeze (record 38), both outline goals met;
- the flow defects listed by the last review, each fixed at its cause (record 38): the route
  stage's antenna rounds no longer move routed diodes, one ECO serves both levels and mends at
  each net's driver, TopMetal1 tracks stand at 3.28 um at both levels, the top's detailed route
  has no iteration limit (record 38's converged at its eighth iteration), the trunk stage's
  session a route rests on the router's own behaviour read from its source (the layer range is
  read once a session), and the two partition SRAM gates that a stricter antenna reading found
  now have diodes (that reading finds no gate in record 38's partition GDS);
- the partitions' clock latency, which the top's tree balances to, is measured without the
  SDC's driving cell and on each corner's own extraction (record 38);
- own checks: manufacturability report, flat timing, clock tree measures, floorplan measures,
  scan shift simulation, four-state check and reader latency check, each seen to fail on a bad
  input; results of record 38 in `runs/own_checks.csv`;
- CI: lock, design, bench, mutants and coverage at both levels, four-state check, partition
  elaboration by `ENGINES`, the partition through placement with the floorplan and scan check,
  early constraint checks (20 minutes in a clean clone, 9 of 9 passed).

Open (each with its figure in `signoff/pending` where sign-off or an own check reads it):
- neither level is signed off; one `make signoff` from a clean checkout has not been run;
- the top's stages from its ECO on were run by their make recipes by hand, after the ECO's input
  hold budget changed in `flow/imarx/setup.tcl`, which every top stage hashes, so `make` would
  build the top again from its floorplan; record 38's top is therefore not yet the build of one
  commit (`runs/pnr_route.rst`, record 38);
- partition, `electrical` port buffers: `scan_in[1]` and `scan_in[2]` meet their chains' first
  flops with no buffer, because the port buffers are now placed ahead of the second placement
  pass, before the chains are stitched; the flow buffers each scan input after stitching since
  commit 06be6bb, which has not been built, and the layouts of record 38 predate it;
- top, manufacturability: 398.16 um of clock trunk wire on TopMetal1 in 2 segments, on the
  register tree's level-5 nets `clknet_5_0_0_core_clk_regs` and `clknet_5_2_0_core_clk_regs`,
  whose drivers stand north of the output buffer's SRAM and whose loads stand south of it; the
  ECO's re-parenting found no trunk net on the loads' side, so the tree's placement over the
  SRAM must change;
- top, clock balance: `u_partition0` and `u_partition2` stand 0.114 and 0.136 ns after the top's
  registers at the slow corner, over the aim of 0.1 ns (the other two and every fast-corner
  figure are within it); the latency file takes an ideal edge at the partition's clock pin,
  while the top's branch delivers a slower one, and the branches grew by up to 0.09 ns from
  the tree to the final layout in record 37;
- the top's DRC with the kit's extra rules has not been run on record 38 (configuration
  `signoff/imarx_extra_drc.toml`, about four hours); a start on record 37's GDS was stopped
  after 1 h 45 min without a result, to free its cores; the partition's runs check them;
- the strict antenna deck (only a diode on the gate's own net protects it, outside the
  repository) has been run on record 38's partition GDS (no gate over 200) and on its top GDS, where it finds two gate markers inside `u_partition2` at
  (2,031.09, 1,757.03) and (2,031.09, 1,758.99) um, near its interface pins, at a ratio of 280.6
  up to Metal4 with no diode on the net, not traced yet; it is no check of the project;
- one mutant survives at the top, the test enable of `u_partition2`'s `rd_data` clock gate
  inverted, which no top output can show (specification, section 11.3); five top mutants are
  counted as caught by a time-out of the workload run, not by a failing check; the extra
  benches' catches count only outside a release; the contention runs' seeds were chosen among
  those whose phases overflow a write queue under strict priority;
- the trunk stage's antenna rounds route with nothing held, because the router crashed
  (segmentation fault writing pin access points) when it joined a diode with the trunk nets
  held (record 38);
- both levels are larger than the plan because the synthesised area is 28% above the plan's
  estimate at placement, and the top's own logic is 2.5 times its planned cell count;
- the bench's twelve runs simulate 12.5 ms together (15.8 ms in record 37); their wall time
  follows the machine's load: 37 s in one sign-off run and 46 to 50 s in others, against the
  40 s aim.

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
| `make -j 2 signoff` | every level from its sources, then `signoff run --record` on each level (figures in `runs/signoff.csv`) and the own checks (results in `runs/own_checks.csv`); the partition's sign-off run goes beside the top's build under `-j 2`; hours, outside CI |
| `make model` | the Murphi models of the group-reader protocol (outside CI) |
| `signoff run signoff/imarx_extra_drc.toml --only drc -j 8 --out build/signoff/imarx_extra_drc` | the top's DRC with the kit's extra rules, after `make views-top` (about four hours) |
| `python3 scripts/timing_excerpt.py` | the worst setup and hold paths of both levels and of flat timing, after the sign-off runs (`runs/timing_paths_excerpt.txt`) |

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
