# ============================================================================
# route.tcl
# Fill and routing checks
# ============================================================================

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break M1.b beside some cells
proc place_fill {} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Router results
# ----------------------------------------------------------------------------
proc report_route_result {drc_file} {
    set count 0
    if {[file exists $drc_file]} {
        set channel [open $drc_file]
        set count [llength [regexp -all -inline {violation type:} [read $channel]]]
        close $channel
    }
    puts "router violations: $count"
    return $count
}
