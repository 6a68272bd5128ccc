# ============================================================================
# latency.tcl
# The routed partition's mean register clock arrival at one corner
# ============================================================================
# The top balances each partition's clock pin so that the partition's
# registers meet the top's own registers at their mean arrival.  The timing
# view gives only the earliest and latest clock tree path, and its earliest
# is an SRAM, which is clocked ahead of its capture registers, so the mean
# of the registers is measured here, one corner a session as for the views,
# on the extracted partition with its clock propagated from the clock pin.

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

# Sign-off reads each corner from this nominal extraction with its
# capacitance unit scaled, 1.12 pF at the slow and 0.88 pF at the fast
# corner, and the top is measured on those, so the extraction is read here
# as sign-off reads it.  Nominal capacitance left the slow latency about
# 0.035 ns short and the fast 0.02 ns long.
set capacitance_unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set channel [open $out/final.spef]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_unit PF" text]} {
    utl::error FLW 22 "no capacitance unit of 1 PF in $out/final.spef"
}
set spef $out/latency_$corner.spef
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
read_spef $spef
file delete $spef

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
