# ============================================================================
# check_handoff_sdc.tcl
# Hand-off SDC read alone on the final layout
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

set file $::env(HANDOFF_SDC)
set channel [open $file]
set text [read $channel]
close $channel

# Nothing outside the file
set outside [regexp -all -inline -line {^.*\m(?:source|include|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/)\M.*$} $text]
if {[llength $outside] > 0} {
    puts "FAIL $file reaches outside itself:"
    foreach line $outside {
        puts "  $line"
    }
    exit 1
}

# Read back at typical, every name found
read_kit_libs typ $macros
if {$design eq "imarx"} {
    read_liberty $partition/views/imarx_partition_typ.lib
}
read_db $out/final.odb
if {[catch {read_checked_sdc $file} message]} {
    puts "FAIL $file: $message"
    exit 1
}
set references [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if {[llength $references] == 0} {
    puts "FAIL $file: no reference pin"
    exit 1
}
foreach {match name} $references {
    if {[llength [get_pins -quiet $name]] != 1} {
        puts "FAIL $file: reference pin $name not found"
        exit 1
    }
}
puts "PASS $file: stands alone, [expr {[llength $references] / 2}] reference pins found"
