# ============================================================================
# pdn.tcl
# Top supply grid and reserved Metal5 tracks
# ============================================================================

source flow/imarx/setup.tcl

read_db $out/1_floorplan.odb

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# ----------------------------------------------------------------------------
# Strap tracks
# ----------------------------------------------------------------------------
# The top's straps continue those of the partitions, so the first VDD strap
# is u_partition0's, taken back by whole pitches to the die's west edge.
connect_supplies
set first $die_width
foreach iterm [[$block findInst u_partition0] getITerms] {
    if {[[$iterm getMTerm] getName] ne "VDD"} {
        continue
    }
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] eq "TopMetal1"} {
            set first [expr {min($first, [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
        }
    }
}
set vdd_first [expr {$first - floor(($first - $strap_width) / $strap_pitch) * $strap_pitch}]
set vdd_straps [expr {int(floor(($die_width - $vdd_first - $strap_width) / $strap_pitch)) + 1}]
set vss_straps [expr {int(floor(($die_width - $vdd_first - $strap_pitch / 2 - $strap_width) / $strap_pitch)) + 1}]
puts [format "VDD straps from %.2f um: %d VDD, %d VSS" $vdd_first $vdd_straps $vss_straps]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_core_grid $vdd_first $vdd_straps $vss_straps
define_sram_grid $macros
pdngen
keep_strap_pins

# pdngen stops each strap short of a partition's strap pin on the same
# layer, so each gap is bridged over the pin: a strap piece from the strap
# end below to the strap end above, on the same track as the pin.
set metal [[ord::get_db_tech] findLayer TopMetal1]
set ends [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal} {
                dict lappend ends "$net [$box xMin]" [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set bridges 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "imarx_partition"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            set key "[$net getName] [$box xMin]"
            if {$layer ne $metal || [$box dy] < [$box dx] || ![dict exists $ends $key]} {
                continue
            }
            set low  [$box yMin]
            set high [$box yMax]
            foreach span [dict get $ends $key] {
                lassign $span y1 y2
                if {$y2 <= [$box yMin] && $y2 > [$box yMin] - 20000} {
                    set low [expr {min($low, $y2 - 1000)}]
                }
                if {$y1 >= [$box yMax] && $y1 < [$box yMax] + 20000} {
                    set high [expr {max($high, $y1 + 1000)}]
                }
            }
            odb::dbSBox_create $swire $metal [$box xMin] $low [$box xMax] $high STRIPE
            incr bridges
        }
    }
}
puts "straps bridged across partitions: $bridges"

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
set notch_x [[odb::dbDoubleProperty_find $block imarx_notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block imarx_notch_y] getValue]
block_reserved_tracks 0 0 $die_width $notch_y 0
block_reserved_tracks 0 $notch_y $notch_x $die_height 0

# ----------------------------------------------------------------------------
# Metal4 over the SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' own obstructions leave Metal4 open between their Metal4 supply
# pins, and the global router counted that room: the first detailed route
# of the top with the partitions' branch clocks still held 688 violations in
# its tenth iteration, every one over the two SRAMs (368 shorts with their
# Metal4 supply pins, and spacing to the reserved Metal5 tracks and between
# the wires that crowded there).  Signal wires keep off Metal4 over each
# SRAM; they cross it on TopMetal1 or pass beside it.  The SRAMs' pins are
# on Metal2 at their edge, and their supply pins keep the macro grid's vias
# from Metal5, which are special wires and not affected.
set sram_obstructions 0
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr sram_obstructions
}
puts "Metal4 obstructions over SRAMs: $sram_obstructions"

check_supplies {VDD VSS}
write_db $out/2_pdn.odb
save_picture $out/2_pdn.png grid
