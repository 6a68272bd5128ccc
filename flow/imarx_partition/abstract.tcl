# ============================================================================
# abstract.tcl
# Partition LEF and timing views for the top
# ============================================================================

source flow/imarx_partition/setup.tcl

set view $::env(ABSTRACT_VIEW)
read_db $out/3_dplace.odb

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# The partition holds no shape on TopMetal1 but its straps, so the LEF's
# obstruction on that layer is dropped and the top's straps run through over
# the strap pins.
if {$view eq "lef"} {
    set lef $out/imarx_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set obstructions [string range $text $start end]
    if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;} $obstructions {} obstructions]} {
        utl::error FLW 4 "no TopMetal1 obstruction found in the abstract"
    }
    set channel [open $lef w]
    puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# One corner a session, since a session with several corners gives every
# view the slow clock-to-output.  The clock is ideal, as at the top's
# placement: the arcs are timed from an ideal clock, but write_timing_model
# still adds clock tree paths from the unbuilt tree (8.9 to 11.6 ns of RC on
# the bare clock net), which the top would subtract from every input's
# required time, so those two arcs are removed.
read_kit_libs $view $macros
read_sdc $sdc
set_drive 0 [delete_from_list [all_inputs] [get_ports core_clk]]
source $kit_dir/setRC.tcl
estimate_parasitics -placement
foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
        utl::error FLW 6 "[get_name $clock] is propagated; the placement view needs an ideal clock"
    }
}

set lib $out/imarx_partition_$view.lib
write_timing_model -library_name imarx_partition_$view -cell_name imarx_partition $lib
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
