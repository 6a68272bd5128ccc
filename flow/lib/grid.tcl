# ============================================================================
# grid.tcl
# Supply grid shared by the partition and the top
# ============================================================================

# The straps of both levels stand on one pitch, so the top's TopMetal1
# straps run through on the partitions' strap pins.  Metal5 stripes are
# centred on multiples of 1.68 um, between two reserved tracks, and no wider
# than the 1.00 um that leaves a reserved track clear at wide-metal spacing.
set strap_pitch    72.96
set strap_width    2.80
set rail_width     0.44
set stripe4_width  1.60
set stripe5_width  0.96
set stripe5_pitch  20.16
set stripe5_first  10.08

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails reach TopMetal1 only through the Metal4 stripes under the straps and
# the Metal5 stripes, so every Via4 and TopVia1 cut lies inside a Metal5
# stripe.  A direct Metal1 to TopMetal1 stack would land on a reserved track
# over one rail in four.  Offsets locate a stripe's centre from the core's
# corner.
proc define_core_grid {vdd_first vdd_straps vss_straps} {
    global strap_pitch strap_width rail_width stripe4_width stripe5_width stripe5_pitch stripe5_first
    set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set vdd_offset [expr {$vdd_first - $core_x}]
    set vss_offset [expr {$vdd_offset + $strap_pitch / 2}]

    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
    add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
    foreach {layer width} [list Metal4 $stripe4_width TopMetal1 $strap_width] {
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $strap_pitch -nets VDD \
            -offset $vdd_offset -number_of_straps $vdd_straps -extend_to_boundary
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $strap_pitch -nets VSS \
            -offset $vss_offset -number_of_straps $vss_straps -extend_to_boundary
    }
    add_pdn_stripe -grid core -layer Metal5 -width $stripe5_width -pitch $stripe5_pitch \
        -offset $stripe5_first -spacing [expr {$stripe5_pitch / 2 - $stripe5_width}]
    add_pdn_connect -grid core -layers {Metal1 Metal4}
    add_pdn_connect -grid core -layers {Metal4 Metal5}
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# SRAM supply pins stand upright on Metal4 and meet the Metal5 stripes that
# cross them
proc define_sram_grid {macros} {
    define_pdn_grid -name srams -macro -cells $macros -grid_over_boundary
    add_pdn_connect -grid srams -layers {Metal4 Metal5}
}

# pdngen makes a pin of every grid shape that meets the die edge.  Each
# supply pin is rebuilt from its TopMetal1 shapes alone.
proc keep_strap_pins {} {
    set block [ord::get_db_block]
    foreach net {VDD VSS} {
        set bterm [[$block findNet $net] get1stBTerm]
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach strap $straps {
            odb::dbBox_create $bpin {*}$strap
        }
        $bpin setPlacementStatus FIRM
    }
}
