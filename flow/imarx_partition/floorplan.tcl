# ============================================================================
# floorplan.tcl
# Partition outline, banks, rows and pins
# ============================================================================

source flow/imarx_partition/setup.tcl

read_kit_lefs $macros
read_kit_libs slow $macros
read_verilog $netlist
link_design $design
read_checked_sdc $sdc
check_unconstrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area of the netlist
# ----------------------------------------------------------------------------
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential]} {
        incr flops
    }
}

# Scan swaps every flop for its scan twin (about 15 um2 more), and placement
# repair and port buffers add about 5%.
set final_area [expr {($cell_area + $scan_growth_per_flop * $flops) * $repair_growth}]
set sizing_area $final_area
set sizing_source netlist
if {$final_area < 0.25 * $planned_cell_area} {
    set sizing_area $planned_cell_area
    set sizing_source planned
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The area that can hold cells is the core (the die less the link column)
# less two strips of banks with their halos.  Solving
#   core_width * height - 2 * blocked_width * (bank_height + halo) = sizing / 0.52
# for the height, rounded to the height step.
set bank_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        lappend bank_names [$inst getName]
    }
}
set bank_names [lsort $bank_names]
set bank_master  [[$block findInst [lindex $bank_names 0]] getMaster]
set bank_width   [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height  [ord::dbu_to_microns [$bank_master getHeight]]

set core_width    [expr {$die_width - $west_column}]
set blocked_width [expr {2 * $bank_width + $bank_gap + $macro_halo}]
set usable_area   [expr {$sizing_area / $target_utilisation}]
set height [expr {($usable_area + 2 * $blocked_width * ($bank_height + $macro_halo)) / $core_width}]
set die_height [expr {round($height / $height_step) * $height_step}]
set band_height [expr {$die_height - 2 * $bank_height}]

puts [format "cell area %.0f um2, %d flops, estimate at placement %.0f um2" \
    $cell_area $flops $final_area]
puts [format "sized from the %s area %.0f um2: die %.2f x %.2f um, band %.2f um" \
    $sizing_source $sizing_area $die_width $die_height $band_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $west_column 0 $die_width $die_height]
make_kit_tracks

odb::dbDoubleProperty_create $block imarx_sizing_area $sizing_area
odb::dbStringProperty_create $block imarx_sizing_source $sizing_source

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Upper banks R0 with pins down, lower banks MX with pins up, flush with the
# north and south edges.  Banks are taken in name order: 0 and 1 north.
set west_x $west_column
set east_x [expr {$west_column + $bank_width + $bank_gap}]
set north_y [expr {$die_height - $bank_height}]
set sites [list \
    [list $west_x $north_y R0] \
    [list $east_x $north_y R0] \
    [list $west_x 0 MX] \
    [list $east_x 0 MX]]

foreach name $bank_names site $sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "%-24s %8.2f %8.2f %s" $name $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows on the north and south edges go, because their outer rails would
# stand half outside the die.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [[$block getDieArea] yMax]} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
constrain_partition_pins
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 0 -min_distance 1 \
    -min_distance_in_tracks
move_clock_pin core_clk Metal5 0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops $scan_enable

report_design_area
write_db $out/1_floorplan.odb
