# ============================================================================
# manufacturability_selftest.tcl
# Bad edits that each figure must catch
# ============================================================================

set manufacturability_procs_only 1
source scripts/manufacturability.tcl
set report_limit 0

if {![info exists ::env(DESIGN)] || ![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "manufacturability selftest FAIL: set DESIGN and ODB to a placed or routed database"
    exit 1
}
read_db $::env(ODB)
puts "editing $::env(ODB) in memory, never written"

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set ports  [dict get $clock_ports $::env(DESIGN)]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal5 [$tech findLayer Metal5]
set failures 0

proc expect {name before after change} {
    global failures
    set seen [expr {$after - $before}]
    if {abs($seen - $change) < 1e-6} {
        puts [format "ok    %-52s %10.2f -> %10.2f" $name $before $after]
    } else {
        incr failures
        puts [format "FAIL  %-52s %10.2f -> %10.2f, expected a change of %.2f" $name $before $after $change]
    }
}

# The moved cell can land on a neighbour too, so only a rise is required
proc expect_rise {name before after} {
    global failures
    if {$after > $before} {
        puts [format "ok    %-52s %10.2f -> %10.2f" $name $before $after]
    } else {
        incr failures
        puts [format "FAIL  %-52s %10.2f -> %10.2f, expected a rise" $name $before $after]
    }
}

proc dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

# A straight wire appended to a net's own wire
proc add_wire {net layer x1 y1 x2 y2} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

proc trunk_figures {} {
    global ports
    lassign [clock_trunk_wire $ports 1] trunks off_count off_length stub_count stub_length
    return [list $off_length $stub_count]
}

proc padding_figure {} {
    lindex [padding_violations] 1
}

proc reserved_figure {} {
    lassign [reserved_track_shapes 0.0] tracks count misplaced
    expr {$count + $misplaced}
}

# ----------------------------------------------------------------------------
# Trunk wire on Metal3
# ----------------------------------------------------------------------------
set trunk_net ""
dict for {net trunk} [clock_network $ports] {
    if {$trunk && $trunk_net eq ""} {
        set trunk_net $net
    }
}

# Before the clock tree the port drives the flops itself: a root buffer
# then makes the port's net a trunk net
if {$trunk_net eq ""} {
    set port_net [[$block findBTerm [lindex $ports 0]] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] selftest_root]
    set leaf_net [odb::dbNet_create $block selftest_root_out]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $leaf_net
    $root setLocation [$die xCenter] [expr {[$die yMax] + [dbu 100.0]}]
    $root setPlacementStatus PLACED
    set trunk_net $port_net
    puts "no clock tree: root buffer added on [$port_net getName]"
}
set cell ""
foreach iterm [$trunk_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        set cell [$iterm getInst]
    }
}
puts "trunk net [$trunk_net getName], cell [$cell getName]"
set box [$cell getBBox]

lassign [trunk_figures] off_before stub_before
set x [expr {[$box xMax] + [dbu 5.0]}]
set y [expr {[$box yMax] + [dbu 5.0]}]
add_wire $trunk_net $metal3 $x $y [expr {$x + [dbu 20.0]}] $y
lassign [trunk_figures] off_after stub_after
expect "trunk: 20 um of Metal3 away from its cells" $off_before $off_after 20.0

set x [expr {([$box xMin] + [$box xMax]) / 2 / [dbu 0.48] * [dbu 0.48]}]
add_wire $trunk_net $metal2 $x [expr {[$box yMin] + [dbu 0.5]}] $x [expr {[$box yMax] - [dbu 0.5]}]
lassign [trunk_figures] off_stub stub_stub
expect "trunk: Metal2 stub inside its own cell, figure" $off_after $off_stub 0.0
expect "trunk: Metal2 stub inside its own cell, stubs" $stub_after $stub_stub 1.0

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
set wide_names [wide_masters]
set wide_cell ""
set narrow_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [matches_any [$master getName] $free_masters] || ![$inst isPlaced]} {
        continue
    }
    if {[$master getName] in $wide_names} {
        if {$wide_cell eq ""} {
            set wide_cell $inst
        }
    } elseif {$narrow_cell eq "" && [string match CORE* [$master getType]] && [$master getName] ne "sg13g2_antennanp"} {
        set narrow_cell $inst
    }
}
puts "wide cell [$wide_cell getName], moved cell [$narrow_cell getName]"

set before [padding_figure]
set box [$wide_cell getBBox]
$narrow_cell setOrient [$wide_cell getOrient]
$narrow_cell setLocation [$box xMax] [$box yMin]
expect_rise "padding: cell moved to abut a wide cell" $before [padding_figure]

# Cells in a row of their own above the die, built one case at a time
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_y  [expr {[$die yMax] + [dbu 20.0]}]
set count  0
proc place_row {cells} {
    global block row_y site_w count
    set x [dbu 10.0]
    foreach {master gap} $cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "selftest_[incr count]"]
        incr x [expr {$gap * $site_w}]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set x [[$inst getBBox] xMax]
    }
    incr row_y [dbu 10.0]
}
set wide_master [[$wide_cell getMaster] getName]
set before [padding_figure]
place_row [list sg13g2_inv_1 0 $wide_master 1 sg13g2_nand2_1 1]
expect "padding: one free site each side" $before [padding_figure] 0.0
set before [padding_figure]
place_row [list sg13g2_inv_1 0 sg13g2_fill_1 0 $wide_master 0 sg13g2_fill_2 0 sg13g2_nand2_1 0]
expect "padding: fill cells each side" $before [padding_figure] 0.0
set before [padding_figure]
place_row [list $wide_master 0 sg13g2_antennanp 0]
expect "padding: antenna diode abutting" $before [padding_figure] 1.0
set before [padding_figure]
place_row [list $wide_master 0 $wide_master 0 sg13g2_inv_1 0]
expect "padding: two wide cells and an inverter abutting" $before [padding_figure] 2.0

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
# Wires on a new net in the middle of the die, on the reserved track
# nearest its centre and on the routing tracks beside it
set net  [odb::dbNet_create $block selftest_reserved]
set k    [expr {round(([$die yCenter] / double($dbu) - $reserved_offset) / $reserved_pitch)}]
set y    [dbu [expr {$reserved_offset + $k * $reserved_pitch}]]
set x1   [expr {[$die xCenter] - [dbu 10.0]}]
set x2   [expr {[$die xCenter] + [dbu 10.0]}]

set before [reserved_figure]
add_wire $net $metal5 $x1 [expr {$y + [dbu 0.42]}] $x2 [expr {$y + [dbu 0.42]}]
add_wire $net $metal5 $x1 [expr {$y - [dbu 0.42]}] $x2 [expr {$y - [dbu 0.42]}]
expect "reserved: wires on the tracks beside it" $before [reserved_figure] 0.0

set before [reserved_figure]
add_wire $net $metal5 $x1 $y $x2 $y
expect "reserved: wire on the track" $before [reserved_figure] 1.0

set before [reserved_figure]
odb::dbObstruction_create $block $metal5 $x1 [expr {$y - [dbu 2.0]}] $x2 [expr {$y + [dbu 2.0]}]
expect "reserved: obstruction over the track" $before [reserved_figure] 0.0

# Supply stripes centred between two reserved tracks: 1.00 um leaves the
# wide-metal spacing of 0.24 um, 1.04 um does not
set swire [odb::dbSWire_create $net ROUTED]
set centre [expr {$y + [dbu 0.84]}]
set before [reserved_figure]
odb::dbSBox_create $swire $metal5 $x1 [expr {$centre - [dbu 0.50]}] $x2 [expr {$centre + [dbu 0.50]}] STRIPE
expect "reserved: 1.00 um stripe between tracks" $before [reserved_figure] 0.0
set before [reserved_figure]
odb::dbSBox_create $swire $metal5 $x1 [expr {$centre + [dbu 1.68] - [dbu 0.52]}] \
    $x2 [expr {$centre + [dbu 1.68] + [dbu 0.52]}] STRIPE
expect "reserved: 1.04 um stripe between tracks" $before [reserved_figure] 1.0

set before [reserved_figure]
set bterm [odb::dbBTerm_create $net selftest_reserved]
set bpin  [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $metal5 [$die xMin] [expr {$y + [dbu 1.68] - [dbu 0.2]}] \
    [expr {[$die xMin] + [dbu 1.0]}] [expr {$y + [dbu 1.68] + [dbu 0.2]}]
$bpin setPlacementStatus PLACED
expect "reserved: pin on the track" $before [reserved_figure] 1.0

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "manufacturability selftest FAIL: $failures cases"
    exit 1
}
puts "manufacturability selftest PASS"
