# ============================================================================
# abstract.tcl
# Partition LEF and timing views for the top
# ============================================================================

source flow/imarx_partition/setup.tcl

# ideal: placed partition, ideal clock, for the top's placement
# final: routed partition with its built tree and the parasitics of the
# corner's extraction (flow/common/views.tcl), as sign-off times it
set view   $::env(ABSTRACT_VIEW)
set source $::env(ABSTRACT_SOURCE)
set views  $out/views
file mkdir $views

source flow/common/antenna.tcl

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# The partition holds no shape on TopMetal1 but its straps, so the LEF's
# obstruction on that layer is dropped and the top's straps run through over
# the strap pins.  Each signal pin gets its antenna values
# (flow/common/antenna.tcl).
if {$view eq "lef"} {
    read_db $out/final.odb
    set lef $views/imarx_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set obstructions [string range $text $start end]
    if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;} $obstructions {} obstructions]} {
        utl::error FLW 4 "no TopMetal1 obstruction found in the abstract"
    }
    set text "[string range $text 0 [expr {$start - 1}]]$obstructions"

    set antennas [port_antennas [read_pin_antennas [list $kit_dir/lef/sg13g2_stdcell.lef]]]
    set text [annotate_pin_antennas $text $antennas]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# One corner a session, since a session with several corners gives every
# view the slow clock-to-output.  No input has a driving cell, since
# write_timing_model counts it into every arc: the SDC's set_driving_cell
# lines are skipped while it is read.  set_drive 0 after them, as before,
# left the driving cell on the clock port, and every output arc of the
# fast view came out 0.085 ns longer (rd_data[8]: 1.186 ns, 1.101 without
# the driving cell), so the top read hold on the partitions' outputs that
# much better than flat timing of both levels did (record 30).
proc read_sdc_without_drivers {sdc} {
    rename ::set_driving_cell ::set_driving_cell_kept
    proc ::set_driving_cell {args} {}
    read_sdc $sdc
    rename ::set_driving_cell {}
    rename ::set_driving_cell_kept ::set_driving_cell
}
read_kit_libs $view $macros
if {$source eq "ideal"} {
    # The clock is ideal, as at the top's placement: the arcs are timed from
    # an ideal clock, but write_timing_model still adds clock tree paths from
    # the unbuilt tree (8.9 to 11.6 ns of RC on the bare clock net), which
    # the top would subtract from every input's required time, so those two
    # arcs are removed.
    read_db $out/3_dplace.odb
    read_sdc_without_drivers $sdc
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    foreach clock [all_clocks] {
        if {[$clock is_propagated]} {
            utl::error FLW 6 "[get_name $clock] is propagated; the placement view needs an ideal clock"
        }
    }
    set lib $out/imarx_partition_ideal_$view.lib
    set name imarx_partition_ideal_$view
} else {
    read_db $out/final.odb
    set ::clock_tree_built 1
    read_sdc_without_drivers $sdc
    set_propagated_clock [all_clocks]
    read_spef $views/imarx_partition_$view.spef
    set lib $views/imarx_partition_$view.lib
    set name imarx_partition_$view
}

write_timing_model -library_name $name -cell_name imarx_partition $lib
if {$source eq "ideal"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set tree_arc {\n *timing\(\) \{\n[^{}]*timing_type : (?:min|max)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}}
    set removed [regsub -all $tree_arc $text {} text]
    if {[string first clock_tree_path $text] >= 0} {
        utl::error FLW 7 "a clock tree path is left in $lib"
    }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "clock tree paths removed: $removed"
}
