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

21. Partition ECO
=================

The ECO stage (``flow/common/eco.tcl``) renames the 1,043 tie nets, extracts the routed
block, buffers every switching port (109 inputs, 91 outputs), repairs slew and capacitance
with a 15% margin for sign-off's larger wire capacitance, and repairs hold on the extracted
wires with 0.08 ns of margin and the scan enable free. Only the new cells are legalised.

An incremental global route of the cut nets had not ended after 20 minutes, so every signal
wire is now taken up and the block is routed again on the ECO placement, which takes about
as long as the first detailed route.

Extraction inside the flow first annotated only the slow corner, which read hold at the fast
corner at -0.25 ns on 323 endpoints, against -0.057 ns on 17 in sign-off. The extracted
parasitics are now written and read back, which annotates both corners, and the flow then
reads -0.06 ns as sign-off does.
