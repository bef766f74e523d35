# Read back the abstract with the kit's technology

source [file join [file dirname [file normalize [info script]]] .. .. flow greylock_dbe setup.tcl]
set lef $::env(LEF)
set netlist $::env(NETLIST)
puts "views: read back $lef"

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
    error "$design is of class [$master getType], not BLOCK"
}

# Ports from the netlist's declarations, buses bit by bit
set expected {}
set in [open $netlist]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
        set direction [string toupper $direction]
        if {$high eq ""} {
            lappend expected $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend expected "$name\[$bit\]" $direction
            }
        }
    }
}
close $in

# Every signal pin with its direction and a shape
set problems {}
foreach {name direction} $expected {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "no pin $name"
        continue
    }
    if {[$mterm getIoType] ne $direction} {
        lappend problems "$name is [$mterm getIoType], not $direction"
    }
    if {![llength [$mterm getMPins]]} {
        lappend problems "$name has no shape"
    }
}

# Antenna figures: a gate area on every input, as the tool reads it, and a
# diffusion area on every output, from the abstract's text
set diffusion {}
set in [open $lef]
set pin ""
while {[gets $in line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area] && $area > 0} {
        lappend diffusion $pin
    }
}
close $in
foreach {name direction} $expected {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} continue
    if {$direction eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
        lappend problems "input $name has no gate area"
    }
    if {$direction eq "OUTPUT" && $name ni $diffusion} {
        lappend problems "output $name has no diffusion area"
    }
}

# Supply pins on TopMetal1 at five taps on each of two edges
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "no pin $name"
        continue
    }
    if {[$mterm getSigType] ne $type} {
        lappend problems "$name is [$mterm getSigType], not $type"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                incr shapes
            } else {
                lappend problems "$name has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
    if {$shapes != 10} {
        lappend problems "$name has $shapes TopMetal1 shapes, not 10"
    }
}

# Obstructions on the block's layers and none on the chip's
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $covered} {
        lappend covered $layer
    }
}
foreach layer $block_layers {
    if {$layer ni $covered} {
        lappend problems "no obstruction on $layer"
    }
}
foreach layer $unused_layers {
    if {$layer in $covered} {
        lappend problems "obstruction on $layer, which is the chip's"
    }
}

set count [expr {[llength $expected] / 2}]
if {[llength $problems]} {
    error "$lef:\n  [join $problems "\n  "]"
}
puts [format "views: %s is %.2f by %.2f um with %d signal pins with antenna figures, VDD and VSS on TopMetal1, obstructions on %s" \
    [file tail $lef] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $count [join $covered {, }]]
