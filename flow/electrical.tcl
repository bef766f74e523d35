# Electrical repair pass of the ECO

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] cell_places.tcl]
# ELECTRICAL_LABEL (default electrical) names the pass's reports, its scaled
# extraction beside ELECTRICAL_OUTPUT, and the nets and buffers that it adds,
# so that the pass can run again on a database that holds the first one's.
set label [expr {[info exists ::env(ELECTRICAL_LABEL)] ? $::env(ELECTRICAL_LABEL) : "electrical"}]
begin_stage "eco $label"

# Load the first func pass's database with its own extraction at three corners
# The macros' slew limits bind at the typical and fast corners, where they
# are lower, so all three are judged here. The second func pass and the
# capture pass then repair setup and hold on a fresh extraction of this
# pass's result, because run 11 placed these buffers after the last hold
# repair and lost 0.21 ns of hold.
set input $::env(ELECTRICAL_INPUT)
set spef $::env(ELECTRICAL_SPEF)
set output_odb $::env(ELECTRICAL_OUTPUT)
read_kit {slow typical fast}
read_db $input
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Judge on the extraction with its capacitance scaled by 1.2
# The later passes reroute the nets around the new buffers. In run 12 nets
# that had read up to 11% below the 300 fF limit here came out up to 18%
# over it, so every net within a sixth of a limit is buffered now. Most of
# that growth came from cells that the pass moved by mistake (the check
# after legalization below); the margin stays for the nets that the pass
# routes again around its own buffers.
set margin 1.2
foreach {corner kind} {slow max typical nominal fast min} {
    set scaled [file dirname $output_odb]/$label.$kind.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $margin PF/" $spef.$kind > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $margin PF\$" $scaled}]} {
        error "no capacitance unit of 1 PF in $spef.$kind"
    }
    read_spef -corner $corner $scaled
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over a slew or capacitance limit
# The resizer's repair sees only wire load on the nets that it builds
# (EST-0027), so run 9 left 22 slew and 38 capacitance misses at the slow
# corner after the ECO: macro address pins at the end of long nets and flop
# outputs driving 400 fF. Those nets cross the two macro rows of the ranking
# and accumulator, and their routes run three to four times their bounding
# box. They are listed from the extracted design and buffered by hand.
proc violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

proc db_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return NULL
    }
    return [sta::sta_to_db_pin $pin]
}

proc add_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# Split loads by location into groups of at most a given size
proc load_groups {loads size} {
    set keyed [lmap iterm $loads {list {*}[center $iterm] $iterm}]
    set parts [expr {max(1, ([llength $keyed] + $size - 1) / $size)}]
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index $axis $keyed]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $keyed] / $parts}]
        set last [expr {($part + 1) * [llength $keyed] / $parts - 1}]
        lappend groups [lmap entry [lrange $keyed $first $last] {lindex $entry 2}]
    }
    return $groups
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split pins by location until no group spans more than a given width
proc spread_groups {iterms span} {
    set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed [lmap iterm $iterms {list {*}[center $iterm] $iterm}]
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || max($width, $height) <= $limit} {
        return [list $iterms]
    }
    set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
    set half [expr {[llength $keyed] / 2}]
    set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 2}]
    set upper [lmap entry [lrange $keyed $half end] {lindex $entry 2}]
    return [concat [spread_groups $lower $span] [spread_groups $upper $span]]
}

set fanout_limit 8
set names [violators]
step "[llength $names] pins over a slew or capacitance limit at some corner"
set out [open $report_dir/$label.before.txt w]
puts $out [join $names "\n"]
close $out

# Note every cell's master and place before the repair
remove_fillers
set before_cell [cell_places]
global_route -start_incremental

# Buffer beside each driver that carries too much, and beside each load pin
# that sees too slow an edge
set buffered [dict create]
set index 0
foreach name $names {
    set iterm [db_pin $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[dict exists $buffered $net]} continue
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "" || [lsearch -exact $tie_cells [[[$driver getInst] getMaster] getName]] >= 0} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set output [odb::dbNet_create $block "${label}_net_$index"]
    if {[$iterm isOutputSignal]} {
        # Carry the loads from strong buffers beside the driver, at most
        # eight loads a buffer, because one buffer for every load broke the
        # fanout limit on six nets in run 11
        set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
        set groups [load_groups $loads $fanout_limit]
        set part 0
        foreach group $groups {
            set group_net [expr {$part ? [odb::dbNet_create $block "${label}_net_${index}_$part"] : $output}]
            foreach load $group {
                $load disconnect
                $load connect $group_net
            }
            add_buffer sg13g2_buf_8 ${label}_buffer_${index}_$part $x $y $net $group_net
            incr part
        }
        dict set buffered $net 1
    } else {
        # Drive the slow pin alone from a buffer beside it
        $iterm disconnect
        $iterm connect $output
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [[$iterm getInst] getBBox]
            set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - round(($macro_halo + 3.78) * $dbu) : [$macro yMax] + round($macro_halo * $dbu)}]
        }
        add_buffer sg13g2_buf_4 ${label}_buffer_$index $x $y $net $output
    }
    incr index
}
step "$index buffers"

# Give slow clock pins a buffer beside them
# Leaf buffers whose flops lie beyond a macro row were legalized on the far
# side of it, and run 9's routed clock pins read up to 341 ps at the typical
# corner against 150 ps. The slow flops of each such leaf net move to a
# buffer at their own middle. Run 11 gave each leaf net one such buffer, and
# where its slow flops lay on both sides of the macro rows, the buffer was
# legalized on one side and four flops still read 358 ps. The slow flops are
# now grouped by location first, with no group wider than 80 um.
set clock_slew_limit 0.13
set clock_group_span 80
set slow [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict lappend slow $net $iterm
}
set clock_buffers 0
dict for {net pins} $slow {
    foreach group [spread_groups $pins $clock_group_span] {
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set clock_net [odb::dbNet_create $block "${label}_clock_$clock_buffers"]
        $clock_net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clock_net
        }
        add_buffer sg13g2_buf_8 ${label}_clock_buffer_$clock_buffers \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net $clock_net
        incr clock_buffers
    }
}
step "$clock_buffers clock buffers for [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow] {llength $pins}]] slow clock pins"

# Count the loads of every net that a new buffer drives or feeds
set most_loads 0
foreach inst [$block getInsts] {
    if {![string match ${label}_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set count [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                incr count
            }
        }
        set most_loads [expr {max($most_loads, $count)}]
    }
}
step "at most $most_loads loads on a net at a new buffer"

# Legalize the new cells alone and route what changed
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cell $name] && [dict get $before_cell $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
global_route -end_incremental
check_placement -verbose
step "$rerouted pins on nets to route again"

# No cell from before may have moved: their nets keep their routes only so.
# In run 13 the new buffers were locked by mistake, detailed_placement left
# them where they were put, and a later legalization of all 74,644 cells in
# the same pass moved 968 cells from before, 516 of them by more than 5 um.
# The nets of those that cross the macro rows were routed again on longer
# detours and came out over the capacitance limit.
set moved [moved_cells $before_cell]
if {[llength $moved] > 0} {
    error "[llength $moved] cells from before the pass moved, such as [lrange $moved 0 4]"
}

step "detailed route"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count 8
detailed_route -output_drc $report_dir/$label.drc.rpt -verbose 1
set_thread_count 4
global_connect
set out [open $report_dir/$label.summary.txt w]
puts $out "pins_before [llength $names]"
puts $out "buffers $index"
puts $out "clock_buffers $clock_buffers"
puts $out "most_loads $most_loads"
puts $out "router_violations [drt::detailed_route_num_drvs]"
close $out
step "write $output_odb"
write_db $output_odb.tmp
file rename -force $output_odb.tmp $output_odb
end_stage
