# ============================================================================
# antenna.tcl
# Antenna values of a block's signal pins
# ============================================================================

# ----------------------------------------------------------------------------
# Gate and diffusion area of the masters' pins
# ----------------------------------------------------------------------------
proc read_pin_antennas {lefs} {
    set areas [dict create]
    foreach lef $lefs {
        set channel [open $lef]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^MACRO (\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
                dict set areas $macro/$pin $kind $area
            }
        }
        close $channel
    }
    return $areas
}

# ----------------------------------------------------------------------------
# Own wire area of a net by layer
# ----------------------------------------------------------------------------
proc net_metal_areas {net} {
    set areas [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set iterator   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            set layer [[$shape getTechLayer] getName]
            set area  [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
            if {[dict exists $areas $layer]} {
                set area [expr {$area + [dict get $areas $layer]}]
            }
            dict set areas $layer $area
        }
    }
    return $areas
}

# ----------------------------------------------------------------------------
# Pin values
# ----------------------------------------------------------------------------
# Gate area of every input, diffusion area of every driver and diode, and
# the block's own wire by layer, on each signal port's net, for the antenna
# check of the level above
proc port_antennas {areas} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $areas $key GATE]} {
                set gate [expr {$gate + [dict get $areas $key GATE]}]
            }
            if {[dict exists $areas $key DIFF]} {
                set diff [expr {$diff + [dict get $areas $key DIFF]}]
            }
        }
        dict set found [$bterm getName] [list $gate $diff [net_metal_areas $net]]
    }
    return $found
}

# The values go under each pin's DIRECTION line.  Gate and diffusion area
# stand on Metal1, as the kit's cells give them.
proc annotate_pin_antennas {text antennas} {
    set annotated 0
    dict for {pin values} $antennas {
        lassign $values gate diff metal
        set lines ""
        if {$gate > 0} {
            append lines [format "\n    ANTENNAGATEAREA %.4f LAYER Metal1 ;" $gate]
        }
        if {$diff > 0} {
            append lines [format "\n    ANTENNADIFFAREA %.4f LAYER Metal1 ;" $diff]
        }
        foreach layer [lsort [dict keys $metal]] {
            append lines [format "\n    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $metal $layer] $layer]
        }
        if {$gate == 0 && $diff == 0} {
            puts "pin $pin has no gate or diffusion on its net"
        }
        if {$lines eq ""} {
            continue
        }
        set pattern "(\n  PIN [string map {[ \\[ ] \\]} $pin]\n    DIRECTION \[A-Z\]+ ;)"
        if {![regsub $pattern $text "\\1$lines" text]} {
            utl::error FLW 9 "pin $pin not found in the abstract"
        }
        incr annotated
    }
    puts "pins with antenna values: $annotated"
    return $text
}
