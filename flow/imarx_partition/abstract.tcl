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
# view the slow clock-to-output
read_kit_libs $view $macros
read_sdc $sdc
set_drive 0 [delete_from_list [all_inputs] [get_ports core_clk]]
source $kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name imarx_partition_$view -cell_name imarx_partition \
    $out/imarx_partition_$view.lib
