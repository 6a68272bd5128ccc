# ============================================================================
# pin_sides.tcl
# Top ports against the sides of the pin table
# ============================================================================

set failures {}
set report_limit 20

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        puts "pin sides FAIL: [join $failures {; }]"
        exit 1
    }
    puts "pin sides PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database build/signoff/imarx/layout/final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set database $::env(ODB)
}
if {![file readable $database]} {
    fail "no database $database"
    finish
}
if {[catch {read_db $database} message]} {
    fail "$database: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "imarx"} {
    fail "$database holds no imarx block"
    finish
}
puts "pin sides of $database"

proc um {value} {
    ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Outline, partitions and context table
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set die_w  [$die xMax]
set die_h  [$die yMax]
set notch_x [odb::dbDoubleProperty_find $block imarx_notch_x]
set notch_y [odb::dbDoubleProperty_find $block imarx_notch_y]
if {$notch_x eq "NULL" || $notch_y eq "NULL"} {
    fail "no notch recorded in $database"
    finish
}
set notch_x [ord::microns_to_dbu [$notch_x getValue]]
set notch_y [ord::microns_to_dbu [$notch_y getValue]]

set spans [dict create]
foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
        finish
    }
    set box [$inst getBBox]
    dict set spans $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set table {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set table [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$table eq {}} {
    fail "no context table macro"
    finish
}
lassign [dict get $spans u_partition0] p0_x1 p0_y1 p0_x2 p0_y2
lassign [dict get $spans u_partition1] p1_x1 p1_y1 p1_x2 p1_y2
lassign $table table_x1 table_y1 table_x2 table_y2

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
# Each rule is a side with its span along the edge and its layers:
# west, south and north edges of the die, and the notch's west edge
proc rule_of {name} {
    global die_h notch_x notch_y spans p0_x2 p0_y2 p1_y1 table_x1
    if {[regexp {^link_(data|valid)\[([0-9]+)\]$} $name -> kind bit]} {
        set link [expr {$kind eq "data" ? $bit / 8 : $bit}]
        if {$link < 16} {
            return [list west $p1_y1 $p0_y2 {Metal3} "links 0 to 15 on the west edge beside u_partition0 and u_partition1"]
        }
        lassign [dict get $spans u_partition[expr {$link / 8}]] x1 y1 x2 y2
        set margin [ord::microns_to_dbu 40.32]
        return [list south $x1 [expr {$x2 + $margin}] {Metal2 Metal4} \
            "link $link on the south edge under u_partition[expr {$link / 8}]"]
    }
    if {[string match cell_* $name]} {
        return [list notch $notch_y $die_h {Metal3} "cell bus on the notch's west edge"]
    }
    if {$name in {core_clk hclk}} {
        return [list north $p0_x2 $notch_x {Metal4} "clocks on the north edge above T"]
    }
    return [list notch $notch_y $die_h {Metal3} \
        "AHB-Lite, resets and scan on the notch's west edge, above the cell bus"]
}

set counts [dict create west 0 south 0 notch 0 north 0]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr checked
    lassign [rule_of $name] side low high layers text
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        if {[incr misplaced] <= $report_limit} {
            puts "off   port $name has no pin"
        }
        continue
    }
    set off {}
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            switch $side {
                west  { set ok [expr {$x1 == 0 && $y1 >= $low && $y2 <= $high}] }
                notch { set ok [expr {$x2 == $notch_x && $y1 >= $low && $y2 <= $high}] }
                south { set ok [expr {$y1 == 0 && $x1 >= $low && $x2 <= $high}] }
                north { set ok [expr {$y2 == $die_h && $x1 >= $low && $x2 <= $high}] }
            }
            if {!$ok} {
                lappend off [format "at (%.2f, %.2f)" [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]]
            } elseif {$layer ni $layers} {
                lappend off "on $layer"
            }
        }
    }
    if {[llength $off] > 0} {
        if {[incr misplaced] <= $report_limit} {
            puts "off   port $name [join $off {, }], not $text on [join $layers { or }]"
        }
    } else {
        dict incr counts $side
    }
}
if {$misplaced > $report_limit} {
    puts "      ([expr {$misplaced - $report_limit}] more ports off their side)"
}
if {$checked == 0} {
    fail "no signal port in $database"
}
if {$misplaced > 0} {
    fail "$misplaced of $checked ports off their side"
}
puts [format "ports on their side: west %d, south %d, notch %d, north %d, of %d" \
    [dict get $counts west] [dict get $counts south] [dict get $counts notch] [dict get $counts north] $checked]
finish
