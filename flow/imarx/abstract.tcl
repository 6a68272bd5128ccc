# ============================================================================
# abstract.tcl
# Block LEF and timing views of the top for chip integration
# ============================================================================

source flow/imarx/setup.tcl

# lef: abstract of the routed block
# slow, typ, fast: timing model of one corner, from the routed block with
# its extracted parasitics, its built tree and the partitions' final views
set view  $::env(ABSTRACT_VIEW)
set views $out/views
file mkdir $views

if {$view eq "lef"} {
    read_db $out/final.odb
    write_abstract_lef -bloat_occupied_layers $views/imarx.lef
    exit
}

# One corner a session, since a session with several corners gives every
# view the slow clock-to-output.  No input has a driving cell, since
# write_timing_model counts it into every arc: the SDC's set_driving_cell
# lines are skipped while it is read, as for the partition's views
# (flow/imarx_partition/abstract.tcl).
proc read_sdc_without_drivers {sdc} {
    rename ::set_driving_cell ::set_driving_cell_kept
    proc ::set_driving_cell {args} {}
    read_sdc $sdc
    rename ::set_driving_cell {}
    rename ::set_driving_cell_kept ::set_driving_cell
}
read_top_views $view
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc_without_drivers $sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef
write_timing_model -library_name imarx_$view -cell_name imarx $views/imarx_$view.lib
