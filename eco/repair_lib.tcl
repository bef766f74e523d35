# ECO repair library

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]
source $flow_dir/cell_places.tcl
set eco_dir $build_dir/eco

# Level whose names the new cells and reports take
set eco_level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "eco1"}]

# Names in a file, one a line, as a set
proc read_names {file} {
    set names [dict create]
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        set name [string trim $line]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $in
    return $names
}

# Master and place of every release cell, by plain name
# The splice's new cells are the only ones that are not release 1.0's.
proc write_release_cells {file new_cells} {
    set out [open $file w]
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {[dict exists $new_cells $name]} {
            incr found
            continue
        }
        puts $out [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $out
    if {$found != [dict size $new_cells]} {
        error "[expr {[dict size $new_cells] - $found}] of the splice's new cells are not in the database"
    }
}

proc read_release_cells {file} {
    set cells [dict create]
    set in [open $file]
    foreach line [split [string trim [read $in]] "\n"] {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    return $cells
}

# Release cells that are gone, that moved (with their own master or a new
# one), and that were resized
# A resized cell that also moved is in both lists, as the frozen check
# counts it.
proc release_changes {release} {
    set seen [dict create]
    set moved {}
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {![dict exists $release $name]} continue
        dict set seen $name 1
        lassign [dict get $release $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    set missing [lmap name [dict keys $release] {expr {[dict exists $seen $name] ? [continue] : $name}}]
    return [list $missing $moved $resized]
}

# Stop when a release cell is gone or moved
proc check_release_cells {release} {
    lassign [release_changes $release] missing moved resized
    if {[llength $missing]} {
        error "[llength $missing] release cells are gone, such as [lrange $missing 0 4]"
    }
    if {[llength $moved]} {
        error "[llength $moved] release cells moved, such as [lrange $moved 0 4]"
    }
    return $resized
}

# Pins over a slew, capacitance or fanout limit at any corner loaded
# A fanout line has no slack column, so only the pin name and the mark are
# matched.
proc violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# Every net's pins, by net name
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Keep every resized release cell at its release place, and give its
# release master back to one that no longer fits there
# Review finding E4: a release cell may change its master but never its
# place. A wider master must stay inside the core and clear of every other
# release cell; new cells may overlap it, since the legalizer moves them.
# A cell given back its master is kept from the resizer from then on, so
# that the next repair finds another fix. Returns the names given back.
proc fit_release_sizes {release} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set resized [dict create]
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![dict exists $release $name]} continue
        lassign [dict get $release $name] master x y orient
        if {[[$inst getMaster] getName] eq $master} continue
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setLocationOrient $orient
            $inst setLocation $x $y
        }
        dict set resized $name $inst
    }
    if {[dict size $resized] == 0} {
        return {}
    }

    # Each resized cell's box against the core and every other release cell
    set boxes [dict create]
    set misfits [dict create]
    dict for {name inst} $resized {
        set box [$inst getBBox]
        dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            dict set misfits $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![dict exists $release $name]} continue
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        dict for {other bounds} $boxes {
            if {$other eq $name} continue
            lassign $bounds oxl oyl oxh oyh
            if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
                dict set misfits $other 1
            }
        }
    }

    set db [ord::get_db]
    foreach name [dict keys $misfits] {
        set inst [dict get $resized $name]
        lassign [dict get $release $name] master x y orient
        $inst swapMaster [$db findMaster $master]
        $inst setLocationOrient $orient
        $inst setLocation $x $y
        $inst setDoNotTouch 1
    }
    return [dict keys $misfits]
}

# Lock every release cell at its place, and return them
proc lock_release {release} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $release [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Let the resizer at the named cells again
proc clear_dont_touch {names} {
    set names [lsort -unique $names]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -sorted $names [plain_name $inst]] >= 0} {
            $inst setDoNotTouch 0
        }
    }
}

# Lock every placed cell that kept its master, and return them
proc lock_unchanged {before_cell} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cell $name] || [lindex [dict get $before_cell $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Destroy the wires of every net whose pins changed or whose cells were
# resized or moved, and return the names of those nets
# Pin swaps and load moves leave a release cell's master and place alone,
# so the nets are compared pin by pin as well.
proc drop_changed_wires {before_cell before_pins} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cell $name] && [dict get $before_cell $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
            dict set changed $name [[ord::get_db_block] findNet $name]
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict keys $changed]
}

# Find the signal nets that have pins but no wires
proc open_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}
# Route nets globally on their own, and leave every other net's guides
# The incremental router routes only the nets created inside its window.
# A net that only lost its wires there keeps its old guides, and one whose
# wires a session before destroyed has none, so each such net is named to
# the router here. An empty list would route every net, so it returns at
# once.
proc route_nets_globally {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        grt::add_net_to_route $net
        incr count
    }
    if {$count > 0} {
        global_route -allow_congestion
    }
    return $count
}

# Cells added and resized since a record of cell places
proc cell_counts {before_cell} {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cell $name]} {
            incr added
        } elseif {[lindex [dict get $before_cell $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    return [list $added $resized]
}

# Fill, route with eight threads, and return the router's violation count
proc route_detail {label} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set_thread_count 8
    detailed_route -output_drc $::report_dir/$::eco_level.$label.drc.rpt -verbose 1
    set_thread_count 4
    global_connect
    return [drt::detailed_route_num_drvs]
}

proc antenna_count {label} {
    check_antennas -report_file $::report_dir/$::eco_level.$label.antenna.txt
    return [ant::antenna_violation_count]
}

# Write a step's figures, one name and value a line
proc write_summary {label figures} {
    set out [open $::report_dir/$::eco_level.$label.summary.txt w]
    foreach {name value} $figures {
        puts $out [format "%-26s %s" $name $value]
    }
    close $out
}

proc save_database {file} {
    step "write $file"
    file mkdir [file dirname $file]
    write_db $file.tmp
    file rename -force $file.tmp $file
}
