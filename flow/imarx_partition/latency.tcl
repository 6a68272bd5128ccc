# ============================================================================
# latency.tcl
# The routed partition's mean register clock arrival at one corner
# ============================================================================
# The top balances each partition's clock pin so that the partition's
# registers meet the top's own registers at their mean arrival.  The timing
# view gives only the earliest and latest clock tree path, and its earliest
# is an SRAM, which is clocked ahead of its capture registers, so the mean
# of the registers is measured here, one corner a session as for the views,
# on the partition with its clock propagated from the clock pin and the
# corner's extraction (flow/common/views.tcl), as sign-off times it.

source flow/imarx_partition/setup.tcl

set corner $::env(LATENCY_CORNER)
read_kit_libs $corner $macros
read_db $out/final.odb

# No input has a driving cell, as in the timing views.  The top drives the
# clock pin with its branch's last buffer, whose delay into the pin's
# 0.25 pF it already counts in its arrival at the pin.  The SDC's
# sg13g2_buf_4 into that load added 0.34 ns (slow) and 0.11 ns (fast) to
# the latency, and the partitions' registers were clocked 0.20 to 0.35 ns
# (slow) and 0.08 to 0.13 ns (fast) ahead of the top's (record 37).
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
set_propagated_clock [all_clocks]

# The corner's extraction, which sign-off reads with 1.12 (slow) and 0.88
# (fast) times the nominal capacitance: nominal capacitance left the slow
# latency about 0.035 ns short and the fast 0.02 ns long (record 37)
read_spef $out/views/imarx_partition_$corner.spef

lassign [::clock_arrival::measure core_clk] name pins means
if {[dict size $pins] == 0 || [dict size $means] != 1} {
    utl::error FLW 12 "no propagated register clock arrival for core_clk"
}
set times {}
dict for {pin corners} $pins {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e9}]
}
set mean [expr {[lindex [dict values $means] 0] * 1e9}]
set file $out/views/imarx_partition_latency_$corner.txt
file mkdir [file dirname $file]
set channel [open $file w]
puts $channel "# Mean, earliest and latest register clock arrival (ns) from the clock pin"
puts $channel "# at the $corner corner, [llength $times] registers; written by flow/imarx_partition/latency.tcl"
puts $channel [format "core_clk %.4f %.4f %.4f" $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $channel
puts [format "core_clk at %s: mean %.4f ns over %d registers" $corner $mean [llength $times]]
