..
   ===========================================================================
   integration.rst
   Views and rules for placing IMARX on a chip
   ===========================================================================

=========================
IMARX integration sheet
=========================

1. Block
========

IMARX is delivered to chip integration as one hard block, ``imarx``, built in IHP SG13G2. Its
outline is an L of 5,512.80 x 3,869.04 um with the northeast corner notched from (2,640.48,
1,995.84) to the block's northeast corner, so the notch is 2,872.32 x 1,873.20 um. The block
holds four hardened partitions (``imarx_partition``, 1,711.20 x 1,874.88 um each), two SRAM
macros and the top's own logic. The ports and registers are given in the interface datasheet,
and the design behind them in the IMARX specification.

The block uses Metal1 to TopMetal1. TopMetal2 is left free for the chip, which carries its own
grid over the block on it.

2. Views
========

The views and the ``make`` targets that build them are listed below. Every file is written under
``build/``, which is not part of the repository.

==========================  ==========================================  ========================  ===========
View                        File in ``build/``                          Target                    Status
==========================  ==========================================  ========================  ===========
top netlist, synthesised    ``imarx/synth.v``                           ``synth-top``             built
partition netlist           ``imarx_partition/synth.v``                 ``synth-partition``       built
partition LEF               ``imarx_partition/views/``                  ``views-partition``       built
                            ``imarx_partition.lef``
partition Liberty           ``imarx_partition/views/imarx_partition_``  ``views-partition``       built
                            ``slow.lib``, ``typ.lib``, ``fast.lib``
partition GDS, netlist,     ``imarx_partition/views/``                  ``views-partition``       built
SPEF, SDC                   ``imarx_partition.gds``, ``.v``, ``.spef``
block LEF                   ``imarx/views/imarx.lef``                   ``views-top``             built
block Liberty per corner    ``imarx/views/imarx_slow.lib``,             ``views-top``             built
                            ``imarx_typ.lib``, ``imarx_fast.lib``
routed netlist              ``imarx/views/imarx.v``                     ``views-top``             built
GDS                         ``imarx/views/imarx.gds``                   ``views-top``             built
SPEF                        ``imarx/views/imarx.spef``                  ``views-top``             built
SDC                         ``imarx/views/imarx_func.sdc``,             ``views-top``             built
                            ``imarx_shift.sdc``
==========================  ==========================================  ========================  ===========

The constraints are ``constraints/imarx_func.sdc`` and ``constraints/imarx_shift.sdc`` in the
repository, and those of the partition are ``constraints/imarx_partition_func.sdc`` and
``constraints/imarx_partition_shift.sdc``.

Both levels are routed and pass their sign-off runs; the top's DRC runs the kit's main rules,
and leaves the extra rules out as a release does (the partition's runs include them). The GDS
holds the partitions' own layouts. The LEFs are
abstracts of the routed databases; the partition's carries the gate and diffusion area of the
net behind each signal pin, and has no obstruction on TopMetal1, so the top's straps run over
its strap pins. Each Liberty view is written in a session of its own with one corner loaded,
from the routed database with its extracted parasitics and built tree, and without the SDC's
driving cells, which the timing model would otherwise count into every arc. The SPEF is the
flow's extraction at nominal RC; the sign-off reads its own extraction at each corner. In the
top's whole sign-off run (record 37 of the route records) the worst setup slack is +0.324 ns
at the slow corner and the worst hold slack +0.050 ns at the fast corner, and flat timing of
both levels gives +0.324 ns and +0.020 ns. The partition's own run gives +1.721 ns and
+0.021 ns.

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the kit
has no SRAM model at -40 C, so its fast SRAM model (1.32 V, -55 C) stands in at the fast corner.

3. Pins
=======

Every signal pin is 0.20 um wide and 0.72 um deep. The pins are placed as listed below.

==========================================  ============================  ================================
Ports                                       Edge                          Layer
==========================================  ============================  ================================
``link_data``, ``link_valid`` of links 12   west, from y = 1,885.38 to    Metal3, every track (0.42 um)
to 15                                       1,900.08 um
``link_data``, ``link_valid`` of links 0    west, from y = 1,919.40 to    Metal3, every track (0.42 um)
to 3 and 8 to 11                            1,949.22 um
``link_data``, ``link_valid`` of links 4    west, from y = 1,968.96 to    Metal3, every track (0.42 um)
to 7                                        1,983.66 um
``link_data``, ``link_valid`` of links 16   south, from x = 3,704.16 to   Metal2 and Metal4 alternating,
to 23                                       3,738.24 um                   0.48 um
``link_data``, ``link_valid`` of links 24   south, from x = 5,455.20 to   Metal2 and Metal4 alternating,
to 31                                       5,489.28 um                   0.48 um
``cell_data``, ``cell_valid``,              west edge of the notch        Metal3, every other track
``cell_first``, ``cell_ready``              (x = 2,640.48 um), from
                                            y = 1,997.52 um up
AHB-Lite ports, ``irq``, ``core_rst_n``,    west edge of the notch        Metal3, every other track
``hresetn``, ``scan_en``, ``test_mode``,    (x = 2,640.48 um), from
``scan_in``, ``scan_out``                   y = 3,343.94 to 3,454.82 um
``core_clk``, ``hclk``                      north, centred at x =         Metal4
                                            2,205.60 and 2,224.80 um
==========================================  ============================  ================================

Links 4 to 7 and 12 to 15 enter straight across from the partitions' west-edge link pins, and
links 0 to 3 and 8 to 11 enter in one row centred on the P0/P1 channel at y = 1,934.52 um. The
link pins drive the partitions' port registers with no register in the top. The exact
positions are in the block LEF once it is built and in the placed database until then.

4. Power
========

The supply pins are the TopMetal1 straps, 2.80 um wide and running north to south over the whole
block at a pitch of 72.96 um. There are 75 VDD straps at x = 20.40 + 72.96 k um and 75 VSS
straps at x = 56.88 + 72.96 k um (k = 0 to 74). The chip's TopMetal2 grid must connect to these
straps. The partitions' own straps stand on the same tracks, and every partition strap is joined
to the block's strap above and below it. The SRAMs' VDD! and VDDARRAY! pins both connect to VDD.

Static IR drop inside the block is limited to 3% of 1.2 V (36 mV), 2.0% in a partition and 1.0%
in the top, for VDD and VSS alike, at typ_1p20V_25C with the activity of the sustained workload.
The chip's grid must keep its own drop to the straps within what is left of the chip's budget.
No IR-drop analysis of the block has been run yet.

5. Reserved Metal5 tracks
=========================

Metal5 runs horizontally at a pitch of 0.42 um. Every fourth track, at y = 0.84 + 1.68 n um from
the block's origin, is free of block shapes over the whole block. A track is free when no block
shape overlaps a minimum-width wire (0.10 um either side of its centre line) and the block's
shapes keep the 0.21 um spacing to it. The chip can route on these tracks across the block. The
block must therefore be placed with its origin on a multiple of 1.68 um in y, relative to the
chip's reserved-track pattern, and in an orientation that keeps Metal5 horizontal (R0, MX, MY
or R180).

6. Clocks
=========

The clocks are listed below. They are asynchronous to each other in both modes.

============  ==========  ==========  ===================================================
Clock         ``func``    ``shift``   Registers
============  ==========  ==========  ===================================================
``core_clk``  11.625 ns   40 ns       partitions, reader, group state machine, output
                                      buffer, core registers
``hclk``      20 ns       40 ns       AHB-Lite slave, fabric side of the crossing
============  ==========  ==========  ===================================================

The timing budgets of the ports are measured from the mean clock arrival at the port registers
and are given in the IMARX specification, section 7.1. The chip must meet them with a clock
uncertainty of 0.35 ns for setup and 0.05 ns for hold and 5% on-chip variation, early and late.
The block's clock tree is not built yet, so its insertion delay is not known.

7. Resets
=========

``core_rst_n`` is asserted asynchronously and released inside the block by its own
synchroniser. ``hresetn`` must be released synchronously to ``hclk``, as AMBA requires. Both
clocks must run during a reset. The minimum lengths are listed below.

===============  =====================  =============================================
Reset            Minimum low time       After release
===============  =====================  =============================================
``core_rst_n``   8 ``core_clk`` cycles  ``BRIDGE.CORE_READY`` rises after the context
                                        table is written, 64 cycles
``hresetn``      4 ``hclk`` cycles      a transfer in the first cycle is accepted
===============  =====================  =============================================

8. Test
=======

The modes are listed below. ``test_mode`` bypasses the core reset synchroniser, so both resets
are driven from the ports in test mode and must be held high during shift.

=============  =============  ===========  =============================================
Mode           ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  =============================================
``func``       0              0            ``core_clk`` 11.625 ns, ``hclk`` 20 ns
``shift``      1              1            both 40 ns
=============  =============  ===========  =============================================

The block has 21 scan chains from ``scan_in[c]`` to ``scan_out[c]``, listed below. The scan
ports have a budget of 10 ns on each side in ``shift`` and 1.0 ns in ``func``.

==========  ==========================================  ============  ======================
Chain c     Registers                                   Clock         Length
==========  ==========================================  ============  ======================
4p + i      partition p (0 to 3), chain i (0 to 3)      ``core_clk``  1,356 or 1,357 flops
16 to 19    the top's core registers                    ``core_clk``  1,172 or 1,173 flops
20          the top's fabric registers                  ``hclk``      104 flops
==========  ==========================================  ============  ======================

After scan insertion every flop is an ``sg13g2_sdfrbpq_1``, and every clock gate is opened by
``scan_en``.
