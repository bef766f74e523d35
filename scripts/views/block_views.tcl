# Abstract, netlists, pin order and chains of the routed block

source [file join [file dirname [file normalize [info script]]] .. .. flow lib.tcl]
set final_dir $::env(VIEWS_FINAL)
set out_dir $::env(VIEWS_OUT)
set scan_chains $::env(VIEWS_SCAN_CHAINS)
set_thread_count 1

read_kit slow
read_db $final_dir/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc microns {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

# Netlists
# The logic netlist leaves out only the cells without signal pins (fill,
# and decap, taps and end caps where there are any). Tie cells drive the
# constant pins, and the SPEF names the antenna diodes' pins, so both stay.
puts "views: netlists"
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_cells [$master getName]
        }
    }
}
set used {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical_cells} {
        dict incr used $name
    }
}
dict for {name count} $used {
    puts "views: $count physical cells $name"
}
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.physical.v

# Cell stubs with supply pins for reading the physical netlist
set out [open $build_dir/cell_stubs.v w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set ports [dict create]
        foreach mterm [$master getMTerms] {
            set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
            if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base bit]} {
                if {[dict exists $ports $base]} {
                    lassign [dict get $ports $base] direction high
                    set bit [expr {max($bit, $high)}]
                }
                dict set ports $base [list $direction $bit]
            } else {
                dict set ports [$mterm getName] [list $direction ""]
            }
        }
        set lines {}
        dict for {name entry} $ports {
            lassign $entry direction high
            set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
            lappend lines "  $direction $range\\$name ;"
        }
        puts $out "(* blackbox *)"
        puts $out "module [$master getName] ([join [lmap name [dict keys $ports] {format {\%s } $name}] {, }]);"
        puts $out [join $lines \n]
        puts $out "endmodule"
    }
}
close $out

# Abstract with the pins and whole-layer obstructions
puts "views: abstract"
set raw $build_dir/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set text [read $in]
close $in

# Pin shapes by layer
set shapes [dict create]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Rectangles of the die less the holes, in bands of equal holes
proc die_less {holes} {
    set die [[ord::get_db_block] getDieArea]
    set ys [list [$die yMin] [$die yMax]]
    foreach hole $holes {
        lappend ys [lindex $hole 1] [lindex $hole 3]
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    set open [dict create]
    for {set band 0} {$band < [llength $ys] - 1} {incr band} {
        set y0 [lindex $ys $band]
        set y1 [lindex $ys [expr {$band + 1}]]
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 hy0 x1 hy1
            if {$hy0 < $y1 && $hy1 > $y0} {
                lappend cuts [list $x0 $x1]
            }
        }
        set free {}
        set x [$die xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                lappend free [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend free [list $x [$die xMax]]
        }

        # Extend a rectangle of the band below when its span is the same
        set next [dict create]
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $y0
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
    }
    return $rects
}

# Obstructions on every layer of the block, cut clear of its pins by the
# layer's spacing, so that the chip can reach each pin on its own layer.
# TopMetal2 stays free for the chip.
set lines {"  OBS"}
foreach layer_name $block_layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set holes {}
    if {[dict exists $shapes $layer_name]} {
        foreach shape [dict get $shapes $layer_name] {
            lassign $shape x0 y0 x1 y1
            lappend holes [list [expr {max([$die xMin], $x0 - $spacing)}] [expr {max([$die yMin], $y0 - $spacing)}] \
                [expr {min([$die xMax], $x1 + $spacing)}] [expr {min([$die yMax], $y1 + $spacing)}]]
        }
    }
    lappend lines "    LAYER $layer_name ;"
    foreach rect [die_less $holes] {
        lappend lines "      RECT [join [lmap value $rect {microns $value}] { }] ;"
    }
}
lappend lines "  END"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $lines \n]\n" text]} {
    error "no obstructions in $raw"
}
# Antenna figures of every signal pin
# The chip's router checks the antenna rule on each net that crosses the
# block's edge, so each pin carries what lies behind it inside the block:
# the gate area of the cell pins that it drives into, the diffusion of the
# drivers and diodes on it, and its own metal area layer by layer. Gate and
# diffusion areas are the kit's figures from the cell and macro abstracts;
# metal area is each routed segment's length, extended by half the width at
# both ends, by the layer's width; via pads and cuts are not counted.
puts "views: antenna figures"
proc lef_antenna {file table} {
    set in [open $file]
    set macro ""
    set pin ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
            continue
        }
        if {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
            dict set table $macro $pin $kind [expr {[dict exists $table $macro $pin $kind] ? [dict get $table $macro $pin $kind] + $area : $area}]
        }
    }
    close $in
    return $table
}
set antenna_table [lef_antenna $cell_lef [dict create]]
foreach name $macros {
    set antenna_table [lef_antenna [macro_view $name lef] $antenna_table]
}

# Metal area of a routed net by layer, in um2
# One decoder serves every net: deleting and making one a net crashed the
# tool after a few nets.
set wire_decoder [odb::dbWireDecoder]
proc net_metal_area {net} {
    set areas [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set layer ""
    set width 0
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set last ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            # An extended point carries its extension as a third value
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {$last ne "" && $layer ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr areas [$layer getName] [expr {($length + $width) * $width}]
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            # The path goes on from the via on its other layer
            set layer [$decoder getLayer]
            set width [$layer getWidth]
        }
    }
    set microns [dict create]
    dict for {name area} $areas {
        dict set microns $name [expr {$area / $::dbu / $::dbu}]
    }
    return $microns
}

set annotated 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set mname [$master getName]
        set pname [[$iterm getMTerm] getName]
        if {![dict exists $antenna_table $mname]} {
            error "[$term getName]: no abstract of $mname to take antenna figures from"
        }
        if {[dict exists $antenna_table $mname $pname GATE]} {
            set gate [expr {$gate + [dict get $antenna_table $mname $pname GATE]}]
        }
        if {[dict exists $antenna_table $mname $pname DIFF]} {
            set diff [expr {$diff + [dict get $antenna_table $mname $pname DIFF]}]
        }
    }
    set name [$term getName]
    if {[$term getIoType] eq "INPUT" && $gate == 0.0} {
        error "input $name drives no gate that the abstracts give an area for"
    }
    if {[$term getIoType] eq "OUTPUT" && $diff == 0.0} {
        error "output $name has no driver that the abstracts give a diffusion area for"
    }
    set lines {}
    dict for {layer area} [net_metal_area $net] {
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
    }
    if {$diff > 0.0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0.0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    set pattern "(\n  PIN [string map {\[ \\\[ \] \\\]} $name]\n(?:    (?:DIRECTION|USE)\[^\n\]*\n)+)"
    if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} {
        error "no pin $name in $raw"
    }
    incr annotated
}
puts "views: antenna figures on $annotated signal pins"

set out [open $out_dir/$design.lef w]
puts -nonewline $out $text
close $out
puts "views: $design.lef, obstructions on [join $block_layers {, }]"

# Pin order, clockwise from the south-west corner
puts "views: pin order"
set pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set rank [list 0 $y]
                set width [expr {[$box yMax] - [$box yMin]}]
                set depth [expr {[$box xMax] - [$box xMin]}]
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set rank [list 1 $x]
                set width [expr {[$box xMax] - [$box xMin]}]
                set depth [expr {[$box yMax] - [$box yMin]}]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set rank [list 2 [expr {-$y}]]
                set width [expr {[$box yMax] - [$box yMin]}]
                set depth [expr {[$box xMax] - [$box xMin]}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set rank [list 3 [expr {-$x}]]
                set width [expr {[$box xMax] - [$box xMin]}]
                set depth [expr {[$box yMax] - [$box yMin]}]
            } else {
                error "pin [$term getName] does not touch the die edge"
            }
            lappend pins [list {*}$rank $edge [$term getName] [$term getIoType] [$term getSigType] \
                [[$box getTechLayer] getName] $x $y $width $depth]
        }
    }
}
set out [open $out_dir/pin_order.txt w]
puts $out "# Greylock-DBE pins, edge by edge, clockwise from the south-west corner:"
puts $out "# west edge south to north, north edge west to east, east edge north to south,"
puts $out "# south edge east to west. Centres and widths in um, from the routed database."
set core [$block getCoreArea]
puts $out [format "# die %s by %s um, core %s by %s um from (%s, %s)" [microns [$die dx]] [microns [$die dy]] \
    [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]]]
puts $out [format "%-6s %5s  %-14s %-6s %-7s %-9s %10s %10s %8s %8s" edge index pin dir use layer x_um y_um width_um depth_um]
set index 0
set previous ""
foreach entry [lsort -command {apply {{a b} {
    set side [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$side} { return $side }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $pins] {
    lassign $entry side key edge name direction use layer x y width depth
    if {$edge ne $previous} {
        set index 0
        set previous $edge
    }
    puts $out [format "%-6s %5d  %-14s %-6s %-7s %-9s %10s %10s %8s %8s" $edge $index $name \
        [dict get {INPUT in OUTPUT out INOUT inout} $direction] [string tolower $use] $layer \
        [microns $x] [microns $y] [microns $width] [microns $depth]]
    incr index
}
close $out
puts "views: pin_order.txt, [llength $pins] pin shapes"

# Scan chains traced through the routed netlist
puts "views: scan chains"
proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Next chain elements behind a net, through buffers and delay cells
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getBTerms] {
            if {[string match "scan_out*" [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $cell] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $cell] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell] && $pin eq "A"} {
                set output [net_of $inst X]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# Scan group and clock branch of a flop, from its clock's root
proc clock_branch {net} {
    if {[info exists ::branch_memo($net)]} {
        return $::branch_memo($net)
    }
    set result {none core}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [plain_name $inst]
        set cell [[$inst getMaster] getName]
        if {[regexp {u_test_clock_control/g_root\[(\d)\]\.u_root_gate} $name -> group]} {
            set result [list $group core]
        } elseif {[string match u_link_clock_mux/* $name]} {
            set result {3 link}
        } elseif {[string match sg13g2_*lgcp* $cell]} {
            set result [clock_branch [net_of $inst CLK]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            set result [clock_branch [net_of $inst A]]
        }
    }
    set ::branch_memo($net) $result
    return $result
}

set chains {}
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "chain $index: [llength $loads] scan loads after [llength $elements] elements ([lindex $elements end 0]): [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain_name [lindex $load 1]]}}]"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                error "chain $index ends at $object"
            }
            break
        }
        set cell [[$object getMaster] getName]
        if {$kind eq "flop"} {
            lassign [clock_branch [net_of $object CLK]] group branch
            if {$group != $index / 4} {
                error "chain $index: [plain_name $object] is clocked by group $group"
            }
            lappend elements [list [plain_name $object] $cell $branch]
        } else {
            lappend elements [list [plain_name $object] $cell lockup]
        }
        set net [net_of $object Q]
    }
    lappend chains $elements
}

# Compare with the order that the scan stage wrote
if {[file exists $scan_chains]} {
    set in [open $scan_chains]
    set stitched {}
    set current -1
    while {[gets $in line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> current]} continue
        if {[string match "  *" $line]} {
            dict lappend stitched $current [lindex $line 0]
        }
    }
    close $in
    for {set index 0} {$index < 16} {incr index} {
        set traced [lmap element [lindex $chains $index] {lindex $element 0}]
        if {$traced ne [dict get $stitched $index]} {
            error "chain $index of the routed netlist differs from $scan_chains"
        }
    }
    puts "views: every chain matches $scan_chains"
} else {
    puts "views: no $scan_chains to compare the chains with"
}

set out [open $build_dir/chains.body.txt w]
set index 0
foreach elements $chains {
    set flops [llength [lsearch -all -exact -index 2 -not $elements lockup]]
    puts $out "chain $index group [expr {$index / 4}] scan_in\[$index\] scan_out\[$index\] length $flops"
    foreach element $elements {
        puts $out "  [join $element { }]"
    }
    incr index
}
close $out
puts "views: 16 chains traced, lengths [lmap elements $chains {llength [lsearch -all -exact -index 2 -not $elements lockup]}]"
