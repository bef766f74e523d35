# Tie cell report

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

proc give_up {message} {
    puts "TIE REPORT ERROR: $message"
    exit 2
}

# Check the inputs
foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "set $name"
    }
}
set spefs {}
foreach {corner name} {typical SPEF_TYPICAL fast SPEF_FAST} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set spefs $corner $::env($name)
    }
}
foreach file [concat $::env(DATABASE) [dict values $spefs]] {
    if {![file isfile $file]} {
        give_up "$file does not exist"
    }
}
set share_sizes [expr {[info exists ::env(SHARE_SIZES)] ? $::env(SHARE_SIZES) : {4 8}}]
set share_distances [expr {[info exists ::env(SHARE_DISTANCES)] ? $::env(SHARE_DISTANCES) : {10 20 40}}]

# Load the database, with parasitics at both corners when they are given
puts "ties: reading $::env(DATABASE)"
set slews [expr {[dict size $spefs] == 2}]
if {$slews} {
    read_kit {typical fast}
}
read_db $::env(DATABASE)
if {$slews} {
    dict for {corner file} $spefs {
        puts "ties: reading $file for the $corner corner"
        read_spef -corner $corner $file
    }
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Kind of a tied pin
# Reset and set pins of flops and latches that have none in the RTL are
# tied inactive. Macro pins are classed by name without the bit index.
proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        regsub {\[\d+\]$} $pin {} class
        return [list macro $class]
    }
    if {$pin in {RESET_B SET_B} && [regexp {^sg13g2_s?df} $cell]} {
        return [list "flop $pin" $cell]
    }
    if {$pin in {RESET_B SET_B} && [regexp {^sg13g2_dl} $cell]} {
        return [list "latch $pin" $cell]
    }
    regsub {_\d+$} $cell {} family
    if {[string match sg13g2_antenna* $cell]} {
        return [list "antenna diode" $family]
    }
    return [list other "$family $pin"]
}

# Collect every tie and its loads
set ties {}
set tie_count [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
set loads {}
set tie_area 0.0
set unloaded 0
set shared 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $tie_cells} continue
    lappend ties $inst
    dict incr tie_count $cell
    set tie_area [expr {$tie_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    set level [expr {$cell eq "sg13g2_tiehi" ? "high" : "low"}]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        incr unloaded
        continue
    }
    lassign [center [$output getBBox]] tie_x tie_y
    set count 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [pin_kind $iterm] kind detail
        lassign [center [$iterm getBBox]] x y
        set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        set raw "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend loads [list $kind $detail $level [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $name $x $y [plain_name $inst] $raw]
        incr count
    }
    foreach term [$net getBTerms] {
        lassign [center [[lindex [$term getBPins] 0] getBBox]] x y
        lappend loads [list port [$term getName] $level [expr {abs($x - $tie_x) + abs($y - $tie_y)}] [$term getName] $x $y [plain_name $inst] [$term getName]]
        incr count
    }
    if {$count == 0} {
        incr unloaded
    } elseif {$count > 1} {
        incr shared
    }
}
if {[llength $ties] == 0} {
    give_up "no tie cells in $::env(DATABASE)"
}
puts "ties: [llength $ties] tie cells, [llength $loads] loads"

# Sum the counts and distances of a list of loads by one field
proc tally {entries field} {
    set sums [dict create]
    foreach entry $entries {
        set key [lindex $entry $field]
        set level [lindex $entry 2]
        set distance [lindex $entry 3]
        if {![dict exists $sums $key]} {
            dict set sums $key {0 0 0.0 0.0}
        }
        lassign [dict get $sums $key] high low total longest
        if {$level eq "high"} {
            incr high
        } else {
            incr low
        }
        dict set sums $key [list $high $low [expr {$total + $distance}] [expr {max($longest, $distance)}]]
    }
    return $sums
}

proc write_tally {out title sums} {
    puts $out [format "%-28s %7s %7s %7s %9s %9s" $title tiehi tielo loads mean_um max_um]
    foreach key [lsort [dict keys $sums]] {
        lassign [dict get $sums $key] high low total longest
        set pins [expr {$high + $low}]
        puts $out [format "%-28s %7d %7d %7d %9.1f %9.1f" $key $high $low $pins [expr {$total / $pins}] $longest]
    }
    puts $out ""
}

# Estimate the ties left if one tie served up to size pins of the same level
# in one row, none further than distance along the row from the first
# Macro pins count by the row band of their own height. Ports and antenna
# diodes are left alone.
# It returns the ties that serve those pins now and the ties that would.
proc shared_ties {entries size distance} {
    set rows [dict create]
    set serving [dict create]
    foreach entry $entries {
        lassign $entry kind detail level length name x y tie
        if {$kind in {port "antenna diode"}} continue
        set row [expr {int(($y - [$::core yMin] / $::dbu) / $::row_height)}]
        dict lappend rows "$level $row" $x
        dict set serving $tie 1
    }
    set groups 0
    dict for {key xs} $rows {
        set first ""
        set members 0
        foreach x [lsort -real $xs] {
            if {$first eq "" || $members == $size || $x - $first > $distance} {
                incr groups
                set first $x
                set members 0
            }
            incr members
        }
    }
    return [list [dict size $serving] $groups]
}

# Slew and capacitance of a net at each corner, in ps and fF
proc net_figures {pin_name} {
    set figures {}
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return {}
    }
    set net [$pin net]
    foreach corner {typical fast} {
        set scene [sta::find_scene $corner]
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge [list $scene] max 0 6]
                set slew [expr {max($slew, 1e3 * $value)}]
            }
        }
        lappend figures $slew [expr {1e15 * [$net capacitance $scene max]}]
    }
    return $figures
}

# Write the report
set macro_loads [lsearch -all -inline -index 0 $loads macro]
set total 0.0
set longest 0.0
foreach entry $loads {
    set total [expr {$total + [lindex $entry 3]}]
    set longest [expr {max($longest, [lindex $entry 3])}]
}
file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out "Tie cells of $::env(DATABASE)"
puts $out ""
set diodes [llength [lsearch -all -index 0 $loads "antenna diode"]]
puts $out [format "sg13g2_tiehi %d, sg13g2_tielo %d, tie cells %d (%.0f um2)" \
    [dict get $tie_count sg13g2_tiehi] [dict get $tie_count sg13g2_tielo] [llength $ties] $tie_area]
puts $out [format "loads %d, of them %d antenna diodes, ties with several loads %d, ties without a load %d" \
    [llength $loads] $diodes $shared $unloaded]
puts $out [format "distance from tie to load, Manhattan: mean %.1f um, max %.1f um" [expr {$total / max(1, [llength $loads])}] $longest]
puts $out ""
write_tally $out "pin kind" [tally $loads 0]
write_tally $out "macro pin" [tally $macro_loads 1]
set others [lsearch -all -inline -index 0 $loads other]
if {[llength $others]} {
    write_tally $out "other pin" [tally $others 1]
}

puts $out "Longest ties to macro pins"
puts $out [format "%9s  %-5s %-60s %s" distance_um level pin tie]
foreach entry [lrange [lsort -real -decreasing -index 3 $macro_loads] 0 9] {
    lassign $entry kind detail level distance name x y tie
    puts $out [format "%9.1f  %-5s %-60s %s" $distance $level $name $tie]
}
puts $out ""

set area_each [expr {$tie_area / [llength $ties]}]
puts $out "Sharing: one tie for up to N pins of a row, each within D um of the first along the row"
puts $out [format "%4s %6s %9s %7s %15s" N D_um ties_after saved area_saved_um2]
foreach size $share_sizes {
    foreach distance $share_distances {
        lassign [shared_ties $loads $size $distance] current after
        set saved [expr {$current - $after}]
        puts $out [format "%4d %6.0f %9d %7d %15.0f" $size $distance $after $saved [expr {$saved * $area_each}]]
        puts [format "ties: sharing up to %d pins within %.0f um leaves %d ties, %d fewer" $size $distance $after $saved]
    }
}
puts $out ""

if {$slews && [llength $macro_loads]} {
    puts $out "Tied macro pins: slew at the pin and net capacitance"
    puts $out "The tie cells have no timing arc in the Liberty, so the slew is that of the wire alone."
    set lines {}
    set worst [dict create]
    set missing 0
    foreach entry [lsort -index 4 $macro_loads] {
        lassign $entry kind detail level distance name x y tie raw
        set figures [net_figures $raw]
        if {[llength $figures] != 4} {
            lappend lines [format "%-60s %-5s %9.1f %9s" $name $level $distance "not found"]
            incr missing
            continue
        }
        lassign $figures typical_slew typical_cap fast_slew fast_cap
        lappend lines [format "%-60s %-5s %9.1f %9.2f %9.2f %9.2f %9.2f" $name $level $distance $typical_slew $fast_slew $typical_cap $fast_cap]
        set previous [expr {[dict exists $worst $detail] ? [dict get $worst $detail] : {0 0 0 0}}]
        dict set worst $detail [lmap old $previous new $figures {expr {max($old, $new)}}]
    }
    puts $out [format "%-28s %9s %9s %9s %9s" "macro pin, largest" typ_ps fast_ps typ_fF fast_fF]
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] typical_slew typical_cap fast_slew fast_cap
        puts $out [format "%-28s %9.2f %9.2f %9.2f %9.2f" $class $typical_slew $fast_slew $typical_cap $fast_cap]
    }
    puts $out ""
    puts $out [format "%-60s %-5s %9s %9s %9s %9s %9s" pin level distance_um typ_ps fast_ps typ_fF fast_fF]
    puts $out [join $lines "\n"]
    puts "ties: slews of [expr {[llength $macro_loads] - $missing}] macro pins, $missing not found"
} elseif {[llength $macro_loads]} {
    puts $out "Slews not measured: give the SPEF of both corners"
}
close $out
puts "ties: report written to $::env(REPORT)"
puts "TIE REPORT DONE"
