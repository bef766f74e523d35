# Supply connection of every SRAM macro pin
#
# For each macro's supply pin shapes on Metal4 (VDD!, VDDARRAY!, VSS!), count
# the grid's Metal4-to-Metal5 vias that land on the shape, and the Metal5
# straps that cross it too thinly for a via (the grid stage's PDN-0110
# warnings). Writes one line a pin shape to $OUT and fails when any shape
# has no via.
#
# DATABASE  database with the power grid
# OUT       table to write

source [file dirname [file normalize [info script]]]/../../flow/lib.tcl

read_kit slow
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

# The grid's Metal5 boxes and its Metal4-to-Metal5 vias, by net
proc grid_shapes {net} {
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                    set bottom [$via getBottomLayer]
                    set top [$via getTopLayer]
                } else {
                    set bottom [$via getBottomLayer]
                    set top [$via getTopLayer]
                }
                if {[$bottom getName] eq "Metal4" && [$top getName] eq "Metal5"} {
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[$box getTechLayer] eq $::metal5} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list $straps $vias]
}

# A master's box in die coordinates, for the orientations that a macro
# takes in a row
proc place_box {inst box} {
    lassign [$inst getOrigin] ox oy
    lassign $box xl yl xh yh
    switch [$inst getOrient] {
        R0 {return [list [expr {$ox + $xl}] [expr {$oy + $yl}] [expr {$ox + $xh}] [expr {$oy + $yh}]]}
        MX {return [list [expr {$ox + $xl}] [expr {$oy - $yh}] [expr {$ox + $xh}] [expr {$oy - $yl}]]}
        MY {return [list [expr {$ox - $xh}] [expr {$oy + $yl}] [expr {$ox - $xl}] [expr {$oy + $yh}]]}
        R180 {return [list [expr {$ox - $xh}] [expr {$oy - $yh}] [expr {$ox - $xl}] [expr {$oy - $yl}]]}
        default {error "[$inst getName] has orientation [$inst getOrient], which this script does not place"}
    }
}

proc overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set w [expr {min($axh, $bxh) - max($axl, $bxl)}]
    set h [expr {min($ayh, $byh) - max($ayl, $byl)}]
    return [expr {$w > 0 && $h > 0 ? [list $w $h] : {}}]
}

set shapes [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the database has no $name net"
    }
    dict set shapes $name [grid_shapes $net]
}

set out [open $::env(OUT) w]
puts $out [join {macro pin net x_um y_um height_um vias thin_crossings} \t]
set pins 0
set bare 0
set thin_total 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/[$mterm getName] is on no net"
        }
        lassign [dict get $shapes [$net getName]] straps vias
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $metal4} continue
                set box [place_box $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                set count 0
                foreach via $vias {
                    if {[llength [overlap $box $via]]} {
                        incr count
                    }
                }
                # A strap that crosses the shape over less than 1 um of its
                # length gets no via from the grid stage
                set thin 0
                foreach strap $straps {
                    set crossing [overlap $box $strap]
                    if {[llength $crossing] && [lindex $crossing 1] < $dbu} {
                        incr thin
                    }
                }
                incr pins
                incr thin_total $thin
                if {$count == 0} {
                    incr bare
                }
                puts $out [join [list [$inst getName] [$mterm getName] [$net getName] \
                    [format %.2f [expr {[lindex $box 0] / $dbu}]] [format %.2f [expr {[lindex $box 1] / $dbu}]] \
                    [format %.2f [expr {([lindex $box 3] - [lindex $box 1]) / $dbu}]] $count $thin] \t]
            }
        }
    }
}
close $out
puts "macro-supply: $macros macros, $pins Metal4 supply pin shapes, $bare without a via, $thin_total straps crossing a shape too thinly for a via"
if {$macros == 0 || $pins == 0} {
    error "macro-supply: no macro supply pin shape was found"
}
if {$bare > 0} {
    error "macro-supply: FAIL, $bare macro supply pin shapes have no via to the grid"
}
puts "macro-supply: PASS"
