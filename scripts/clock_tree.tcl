# ============================================================================
# clock_tree.tcl
# Clock sinks, insertion delay, skew and SRAM clock margin
# ============================================================================

set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        puts "clock tree FAIL: [join $failures {; }]"
        exit 1
    }
    puts "clock tree PASS"
    exit 0
}

# Output of a command as a string, its first lines printed as well
proc captured {script {lines 40}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set all [split [string trimright $text "\n"] "\n"]
    if {[llength $all] > 0} {
        puts [join [lrange $all 0 [expr {$lines - 1}]] "\n"]
    }
    if {[llength $all] > $lines} {
        puts "([expr {[llength $all] - $lines}] more lines)"
    }
    if {$code} {
        error $message
    }
    return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {LEVEL CORNER MODE SDC PARTITION_NETLIST PARTITION_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[llength $failures] > 0} {
    finish
}
set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    $::env(SDC)
switch -- $level {
    imarx_partition {
        set netlists [list $::env(PARTITION_NETLIST)]
        set spefs    [list $::env(PARTITION_SPEF)]
        set expected_clocks {core_clk}
    }
    imarx {
        foreach name {TOP_NETLIST TOP_SPEF} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                fail "$name is not set"
                finish
            }
        }
        set netlists [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)]
        set spefs    [list $::env(TOP_SPEF) $::env(PARTITION_SPEF)]
        set expected_clocks {core_clk hclk}
    }
    default {
        fail "level $level unknown"
        finish
    }
}
source flow/lib/kit.tcl
if {![dict exists $kit_corners $corner] || $mode ni {func shift}} {
    fail "corner $corner or mode $mode unknown"
    finish
}

set macros {}
foreach file $netlists {
    if {[file exists $file]} {
        set channel [open $file]
        foreach macro [regexp -all -inline {\mRM_IHPSG13_\w+} [read $channel]] {
            if {$macro ni $macros} {
                lappend macros $macro
            }
        }
        close $channel
    }
}
set libraries [list $kit_dir/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib]
foreach macro $macros {
    lappend libraries $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
}
foreach file [concat $netlists $spefs $sdc $libraries] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures] > 0} {
    finish
}
puts "clock tree of $level, $corner corner, $mode mode"
puts "netlists   $netlists"
puts "parasitics $spefs"
puts "sdc        $sdc"
puts "macros     $macros"
sta::set_thread_count 2

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach file $libraries {
    if {[catch {read_liberty $file} message]} {
        fail "$file: $message"
        finish
    }
}
foreach file $netlists {
    if {[catch {read_verilog $file} message]} {
        fail "$file: $message"
        finish
    }
}
if {[catch {captured {link_design $level}} message]} {
    fail "link: $message"
    finish
}

# A leaf instance without a Liberty cell is a module that no file defines
set black_boxes 0
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        if {[incr black_boxes] <= 10} {
            puts "no cell or module for [get_full_name $inst] ([get_name [$inst cell]])"
        }
    }
}
if {$black_boxes > 0} {
    fail "$black_boxes instances without a cell or module"
    finish
}
if {$level eq "imarx"} {
    foreach partition $partitions {
        if {[get_cells -quiet $partition] eq ""} {
            fail "no instance $partition"
        } elseif {[llength [get_cells -quiet $partition/*]] < 1000} {
            fail "$partition holds [llength [get_cells -quiet $partition/*]] cells, not a partition netlist"
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# At the top, one partition extraction serves all four copies, each under
# its own path
set code [catch {
    if {$level eq "imarx"} {
        set log [captured {read_spef $::env(TOP_SPEF)}]
        foreach partition $partitions {
            append log [captured {read_spef -path $partition $::env(PARTITION_SPEF)}]
        }
    } else {
        set log [captured {read_spef $::env(PARTITION_SPEF)}]
    }
} message]
if {$code} {
    fail "parasitics: $message"
    finish
}
set spef_warnings [regexp -all -line {^(Warning|Error).*$} $log]
if {$spef_warnings > 0} {
    fail "$spef_warnings warnings while reading parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC budgets its ports from the propagated clock arrival, which
# it measures only once told that the tree is built
set ::clock_tree_built 1
if {[catch {captured {read_sdc $sdc}} log]} {
    fail "constraints: $log"
    finish
}
set misses [regexp -all -line {^Warning (36[0-9]|47[01])\M.*$|^Warning.*(not found|no valid objects).*$} $log]
if {$misses > 0} {
    fail "$misses constraint warnings for objects not found"
}
if {[llength [all_clocks]] > 0} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without loads (an unused SRAM output or input port) has no net
# in the extraction and times nothing, so it is listed but not counted
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return -1
        }
        set pin [sta::get_port_pin $port]
    }
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load]} {
            incr count
        }
    }
    $iterator finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated -1
set partial -1
set dangling 0
if {[regexp {Found ([0-9]+) unannotated drivers.\n(.*)Found ([0-9]+) partially unannotated drivers} $log \
        -> total listed partial]} {
    set unannotated 0
    foreach line [split $listed "\n"] {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        if {[load_count $driver] == 0} {
            incr dangling
        } elseif {[incr unannotated] <= 10} {
            puts "unannotated driver $driver"
        }
    }
    if {$unannotated + $dangling != $total} {
        fail "parasitic annotation report not understood"
    }
    puts "drivers without loads and without parasitics: $dangling"
} else {
    fail "parasitic annotation report not understood"
}
if {$unannotated + $partial > 0} {
    fail "$unannotated unannotated and $partial partially annotated drivers"
}

# ----------------------------------------------------------------------------
# Arrival at a pin
# ----------------------------------------------------------------------------
# Each clock's rising source edge at a pin, as {clock {early late inverted
# ideal}} in ns.  The edge arrives inverted where only its falling
# transition reaches the pin.
proc source_rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[string first "(clock " $tag] < 0} {
                    continue
                }
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag \
                        -> clock mark kind]} {
                    $paths finish
                    error "path tag not understood at [get_full_name $pin]: $tag"
                }
                if {$mark ne "^"} {
                    continue
                }
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
                set key [list $clock $transition $side]
                if {[dict exists $times $key]} {
                    set time [expr {$side eq "min" ? min($time, [dict get $times $key]) \
                        : max($time, [dict get $times $key])}]
                }
                dict set times $key $time
                if {$kind eq "ideal"} {
                    dict set times [list $clock ideal] 1
                }
            }
            $paths finish
        }
    }
    set found {}
    foreach key [dict keys $times] {
        lassign $key clock
        if {[dict exists $found $clock]} {
            continue
        }
        set transition [expr {[dict exists $times [list $clock rise max]] ? "rise" : "fall"}]
        if {![dict exists $times [list $clock $transition min]]
                || ![dict exists $times [list $clock $transition max]]} {
            error "only one side of $clock arrives at [get_full_name $pin]"
        }
        dict set found $clock [list [dict get $times [list $clock $transition min]] \
            [dict get $times [list $clock $transition max]] [expr {$transition eq "fall"}] \
            [dict exists $times [list $clock ideal]]]
    }
    return $found
}

# A pin driven by a tie cell
proc tied_off {pin} {
    set iterator [$pin connected_pin_iterator]
    set tied 0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver] && [$other is_leaf]} {
            set port [$other liberty_port]
            if {$port ne "NULL" && [$port function] in {0 1}} {
                set tied 1
            }
        }
    }
    $iterator finish
    return $tied
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Sinks are the clock pins of flops and latches and the Liberty clock pins of
# the SRAMs.  Clock gates are part of the tree and are not among them.
sta::worst_slack_cmd max
set sram_cells [get_cells -quiet -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] $pin
}
set register_pins [dict size $sink_pins]
set sram_clock_pins {}
foreach inst $sram_cells {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property [$pin liberty_port] is_clock]} {
            lappend sram_clock_pins $pin
            dict set sink_pins [get_full_name $pin] $pin
        }
    }
}
puts [format "register clock pins %d, SRAMs %d with %d clock pins" $register_pins [llength $sram_cells] \
    [llength $sram_clock_pins]]

set arrivals [dict create]
set tied {}
set unclocked {}
set ideal 0
dict for {name pin} $sink_pins {
    if {[catch {source_rise_arrival $pin} found]} {
        fail $found
        finish
    }
    if {[dict size $found] == 0} {
        if {[tied_off $pin]} {
            lappend tied $name
        } else {
            lappend unclocked $name
        }
        continue
    }
    dict for {clock times} $found {
        dict set arrivals $clock $name $times
        if {[lindex $times 3]} {
            incr ideal
        }
    }
}
puts "clock pins tied off, not sinks: [llength $tied]"
foreach name [lrange $tied 0 9] {
    puts "  tied $name"
}
if {[llength $unclocked] > 0} {
    foreach name [lrange $unclocked 0 9] {
        puts "  no clock at $name"
    }
    fail "[llength $unclocked] clock pins reached by no clock"
}
if {$ideal > 0} {
    fail "$ideal sinks see an ideal clock"
}

if {[info exists ::env(SINKS)] && $::env(SINKS) ne ""} {
    set channel [open $::env(SINKS) w]
    puts $channel "# clock, sink, early, late and mid arrival (ns) of the rising source edge, inverted"
    dict for {clock sinks} $arrivals {
        dict for {name times} $sinks {
            lassign $times early late inverted
            puts $channel [format "%s %s %.4f %.4f %.4f %d" $clock $name $early $late \
                [expr {($early + $late) / 2}] $inverted]
        }
    }
    close $channel
    puts "sink list  $::env(SINKS)"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# A sink's arrival is midway between its early and late arrival, so the
# SDC's symmetric derates leave the nominal delay.
set clocks $expected_clocks
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
        puts "virtual clock $name has no sinks and is not measured"
    } elseif {$name ni $clocks} {
        lappend clocks $name
    }
}
foreach name $clocks {
    if {[sta::find_clock $name] in {"" NULL}} {
        puts "no clock $name in $sdc"
    }
}

# The registers alone leave out the SRAMs, which are clocked early on purpose
proc sink_statistics {name sinks kind} {
    global level corner mode
    set sum 0.0
    set inverted 0
    set first {}
    set last {}
    dict for {pin times} $sinks {
        lassign $times early late flipped
        set mid [expr {($early + $late) / 2}]
        set sum [expr {$sum + $mid}]
        incr inverted $flipped
        if {$first eq {} || $mid < [lindex $first 1]} {
            set first [list $pin $mid]
        }
        if {$last eq {} || $mid > [lindex $last 1]} {
            set last [list $pin $mid]
        }
    }
    set count [dict size $sinks]
    set mean [expr {$sum / $count}]
    set low  [lindex $first 1]
    set high [lindex $last 1]
    puts [format "%-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f %9d  %s, %s" $name $kind $count $low $high $mean \
        [expr {$high - $low}] $inverted [lindex $first 0] [lindex $last 0]]
    puts [format "row clock %s %s %s %s %s %d %.3f %.3f %.3f %.3f" $level $corner $mode $name $kind $count $low \
        $high $mean [expr {$high - $low}]]
}

set sram_names [lmap pin $sram_clock_pins {get_full_name $pin}]
puts ""
puts [format "%-10s %-9s %7s %9s %9s %9s %9s %9s  %s" clock sinks count "min ns" "max ns" "mean ns" "skew ns" \
    inverted "earliest and latest sink"]
foreach name $clocks {
    if {![dict exists $arrivals $name]} {
        fail "$name has no sinks"
        puts [format "row clock %s %s %s %s all 0 nan nan nan nan" $level $corner $mode $name]
        continue
    }
    set sinks [dict get $arrivals $name]
    sink_statistics $name $sinks all
    set registers [dict filter $sinks script {pin times} {expr {$pin ni $sram_names}}]
    if {[dict size $registers] > 0 && [dict size $registers] < [dict size $sinks]} {
        sink_statistics $name $registers registers
    }
}

# ----------------------------------------------------------------------------
# Partition clock balance
# ----------------------------------------------------------------------------
# Each partition's registers against the top's own registers, at their mean
# core_clk arrival; SRAMs are left out of both means
if {$level eq "imarx" && [dict exists $arrivals core_clk]} {
    set sums [dict create]
    dict for {pin times} [dict get $arrivals core_clk] {
        if {$pin in $sram_names} {
            continue
        }
        set group top
        regexp {^(u_partition[0-3])/} $pin -> group
        dict lappend sums $group [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    if {![dict exists $sums top]} {
        fail "no top register on core_clk"
    } else {
        set top_mean [expr {[tcl::mathop::+ {*}[dict get $sums top]] / [llength [dict get $sums top]]}]
        puts ""
        puts [format "top registers on core_clk: %d, mean %.3f ns" [llength [dict get $sums top]] $top_mean]
        foreach partition $partitions {
            if {![dict exists $sums $partition]} {
                fail "no register of $partition on core_clk"
                continue
            }
            set values [dict get $sums $partition]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "%-14s %5d registers, mean %.3f ns, %+.3f ns against the top's mean" $partition \
                [llength $values] $mean [expr {$mean - $top_mean}]]
            puts [format "row balance %s %s %s %s %d %.3f %.3f" $level $corner $mode $partition [llength $values] \
                $mean [expr {$mean - $top_mean}]]
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM clock against capture
# ----------------------------------------------------------------------------
# The capture registers of an SRAM are those whose data pins its outputs
# reach through combinational logic, traced through every arc whatever the
# mode's case analysis.  The margin is the earliest capture register's
# arrival less the SRAM's, both midway between early and late.  The derated
# margin compares the register's early with the SRAM's late arrival and, as
# a setup check does, gives back the early-late spread of the pin where
# their clock paths part, since that shared stretch cannot be early and late
# at once.

# Pins of the clock path of a pin's rising source edge, from the source, on
# the early (min) or late (max) side
proc clock_path {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set best {}
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
                continue
            }
            set time [$path arrival]
            if {$best eq {} || ($side eq "min" ? $time < [lindex $best 0] : $time > [lindex $best 0])} {
                set best [list $time [lreverse [$path pins]]]
            }
        }
        $paths finish
        if {$best ne {}} {
            break
        }
    }
    if {$best eq {}} {
        error "no $side clock path of $clock at [get_full_name $pin]"
    }
    return [lindex $best 1]
}

# Early-late spread at the last pin that two clock paths share
proc common_credit {launch capture clock} {
    set common {}
    foreach a $launch b $capture {
        if {$a eq {} || $b eq {} || $a ne $b} {
            break
        }
        set common $a
    }
    if {$common eq {}} {
        return 0.0
    }
    set found [source_rise_arrival $common]
    if {![dict exists $found $clock]} {
        error "no $clock arrival at the common pin [get_full_name $common]"
    }
    lassign [dict get $found $clock] early late
    return [expr {$late - $early}]
}

set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set register_of [dict create]
foreach clock [dict keys $arrivals] {
    dict for {pin times} [dict get $arrivals $clock] {
        dict set register_of [file dirname $pin] $pin
    }
}

puts ""
puts [format "%-44s %9s %9s %9s %9s %9s  %s" "SRAM clock pin" "arrival" "capture" "margin" "derated" "credit" \
    "earliest capture register (count)"]
set worst {}
foreach pin $sram_clock_pins {
    set name [get_full_name $pin]
    if {$name in $tied} {
        puts [format "%-44s tied off" $name]
        continue
    }
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    set ends [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all]
    foreach clock [dict keys $arrivals] {
        if {![dict exists $arrivals $clock $name]} {
            continue
        }
        lassign [dict get $arrivals $clock $name] sram_early sram_late
        set sram_mid [expr {($sram_early + $sram_late) / 2}]
        set launch [clock_path $pin $clock max]
        set captures 0
        set other 0
        set capture {}
        set derated {}
        foreach end $ends {
            set end_name [get_full_name $end]
            set register [file dirname $end_name]
            if {![dict exists $data_pins $end_name] || ![dict exists $register_of $register]
                    || ![dict exists $arrivals $clock [dict get $register_of $register]]} {
                incr other
                continue
            }
            incr captures
            set clock_pin [dict get $register_of $register]
            lassign [dict get $arrivals $clock $clock_pin] early late
            set mid [expr {($early + $late) / 2}]
            if {$capture eq {} || $mid < $capture} {
                set capture $mid
                set earliest $register
            }
            set credit [common_credit $launch [clock_path [get_pins $clock_pin] $clock min] $clock]
            set check [expr {$early - $sram_late + $credit}]
            if {$derated eq {} || $check < $derated} {
                set derated $check
                set derated_credit $credit
            }
        }
        if {$captures == 0} {
            fail "no capture register on $clock for $name"
            continue
        }
        set margin [expr {$capture - $sram_mid}]
        puts [format "%-44s %9.3f %9.3f %9.3f %9.3f %9.3f  %s (%d, %d other endpoints)" $name $sram_mid \
            $capture $margin $derated $derated_credit $earliest $captures $other]
        puts [format "row sram %s %s %s %s %.3f %.3f %.3f %.3f %.3f %s %d" $level $corner $mode $name $sram_mid \
            $capture $margin $derated $derated_credit $earliest $captures]
        if {$margin < 0} {
            fail [format "%s clocked %.3f ns after its capture register %s" $name [expr {-$margin}] $earliest]
        }
        if {$derated < 0} {
            fail [format "%s clocked %.3f ns after a capture register with derates" $name [expr {-$derated}]]
        }
        if {$worst eq {} || $margin < [lindex $worst 0]} {
            set worst [list $margin $name $earliest]
        }
    }
}
if {[llength $sram_clock_pins] == 0} {
    fail "no SRAM clock pin found"
} elseif {$worst eq {}} {
    fail "no SRAM clock measured"
} else {
    puts [format "worst SRAM margin %.3f ns: %s against %s" {*}$worst]
}
finish
