# ECO electrical repair pass

source [file join [file dirname [info script]] repair_lib.tcl]
begin_stage "$eco_level electrical"

set input $::env(ELECTRICAL_INPUT)
set spef $::env(ELECTRICAL_SPEF)
set output $::env(ELECTRICAL_OUTPUT)
read_kit {slow typical fast}
read_db $input
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set release [read_release_cells $eco_dir/release_cells.txt]
set fanout_limit 8

# Find the nets that the ECO built or routed again
# Those are the nets on a new or resized cell, and the nets that the splice
# left without wires. Every other net keeps release 1.0's route.
set eco_nets [read_names $eco_dir/open_nets.txt]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $release $name] && [lindex [dict get $release $name] 0] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set eco_nets [$net getName] 1
        }
    }
}
step "[dict size $eco_nets] nets built or routed again by the ECO"

proc db_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return NULL
    }
    return [sta::sta_to_db_pin $pin]
}

proc read_parasitics {spef scale} {
    foreach {corner kind} {slow max typical nominal fast min} {
        set file $spef.$kind
        if {$scale != 1.0} {
            set file $::eco_dir/electrical.$kind.spef
            exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef.$kind > $file
            if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $file}]} {
                error "no capacitance unit of 1 PF in $spef.$kind"
            }
        }
        read_spef -corner $corner $file
    }
}

# Judge the ECO's nets with their capacitance scaled by 1.2
# The release's electrical pass keeps this margin for the nets that later
# passes route again around new buffers. Release nets that the ECO leaves
# alone are judged on the plain extraction, as sign-off judges them, so
# that a release net near its limit does not get a buffer it never needed.
set margin 1.2
read_parasitics $spef $margin
set names {}
foreach name [violators] {
    set iterm [db_pin $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $eco_nets [[$iterm getNet] getName]]} {
        lappend names $name
    }
}

# Note the ECO's clock pins over the release's slew limit at any corner
set clock_slew_limit 0.13
set slow [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![dict exists $eco_nets [$net getName]]} continue
    dict lappend slow $net $iterm
}
read_parasitics $spef 1.0
set names [lsort -unique [concat $names [violators]]]
step "[llength $names] pins over a limit, [llength [concat {*}[dict values $slow]]] slow clock pins"
set out [open $report_dir/$eco_level.electrical.before.txt w]
puts $out [join $names "\n"]
close $out

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Split pins by location into groups of at most a given size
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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Place a new cell and join its input and output pins
proc add_cell {master name location input output} {
    lassign $location x y
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        } elseif {$input ne ""} {
            $iterm connect $input
        }
    }
    return $inst
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc new_net {name {type SIGNAL}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
    return $net
}

# Note every cell's master and place before the repair
remove_fillers
set before_cell [cell_places]
set before_pins [net_pins]
global_route -start_incremental

# Buffer data nets beside the driver or the slow load
# Loads of a driver over its capacitance or fanout limit go in groups of at
# most eight behind strong buffers beside it. A slow load pin gets a buffer
# of its own, which goes outside the halo of a macro.
set buffered [dict create]
set buffers 0
set ties 0
set clock_nets {}
foreach name $names {
    set iterm [db_pin $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $buffered $net]} continue
    set source [driver $net]
    if {$source eq ""} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
        continue
    }
    set source_cell [[[$source getInst] getMaster] getName]
    if {[lsearch -exact $tie_cells $source_cell] >= 0} {
        # Give each further group of eight loads a tie cell of its own
        set groups [load_groups [loads $net] $fanout_limit]
        foreach group [lrange $groups 1 end] {
            set tie_net [new_net ${eco_level}_tie_net_$ties]
            move_loads $group $tie_net
            add_cell $source_cell ${eco_level}_tie_$ties [middle $group] "" $tie_net
            incr ties
        }
        dict set buffered $net 1
        continue
    }
    if {[$iterm isOutputSignal]} {
        set part 0
        foreach group [load_groups [loads $net] $fanout_limit] {
            set group_net [new_net ${eco_level}_electrical_net_${buffers}_$part]
            move_loads $group $group_net
            add_cell sg13g2_buf_8 ${eco_level}_electrical_buffer_${buffers}_$part [center $source] $net $group_net
            incr part
        }
        dict set buffered $net 1
    } else {
        set location [center $iterm]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign $location x y
            set macro [[$iterm getInst] getBBox]
            set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - round(($macro_halo + 3.78) * $dbu) : [$macro yMax] + round($macro_halo * $dbu)}]
            set location [list $x $y]
        }
        set group_net [new_net ${eco_level}_electrical_net_$buffers]
        move_loads [list $iterm] $group_net
        add_cell sg13g2_buf_4 ${eco_level}_electrical_buffer_$buffers $location $net $group_net
    }
    incr buffers
}
step "$buffers data buffers, $ties tie cells"

# Split clock nets over the fanout limit
# Loads beyond the first eight move to a copy of the leaf's own buffer, fed
# from the same net, so that they keep the leaf's latency. Where that net
# has no room for another load, every group goes behind a new buffer of the
# driver's size one level down, as the tree's own split does.
set clock_buffers 0
foreach net [lsort -unique $clock_nets] {
    if {[llength [loads $net]] <= $fanout_limit} continue
    set source [driver $net]
    set master [[$source getInst] getMaster]
    set groups [load_groups [loads $net] $fanout_limit]
    set feed ""
    if {[string match sg13g2_buf_* [$master getName]]} {
        set feed [[[$source getInst] findITerm A] getNet]
        if {$feed ne "NULL" && [llength [loads $feed]] + [llength $groups] - 1 <= $fanout_limit} {
            set groups [lrange $groups 1 end]
        } else {
            set feed ""
        }
    }
    if {$feed eq ""} {
        set feed $net
        if {![string match sg13g2_buf_* [$master getName]]} {
            set master [[ord::get_db] findMaster sg13g2_buf_8]
        }
    }
    foreach group $groups {
        set clock_net [new_net ${eco_level}_clock_net_$clock_buffers CLOCK]
        move_loads $group $clock_net
        add_cell [$master getName] ${eco_level}_clock_buffer_$clock_buffers [middle $group] $feed $clock_net
        incr clock_buffers
    }
}

# Give the ECO's slow clock pins a buffer at their middle, in groups no
# wider than 80 um
dict for {net pins} $slow {
    foreach group [spread_groups $pins 80] {
        set clock_net [new_net ${eco_level}_clock_net_$clock_buffers CLOCK]
        move_loads $group $clock_net
        add_cell sg13g2_buf_8 ${eco_level}_clock_buffer_$clock_buffers [middle $group] $net $clock_net
        incr clock_buffers
    }
}
step "$clock_buffers clock buffers"

# Count the loads of every net at a new cell
set most_loads 0
foreach inst [$block getInsts] {
    if {[dict exists $before_cell [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set most_loads [expr {max($most_loads, [llength [loads $net]] + [llength [$net getBTerms]])}]
    }
}
step "at most $most_loads loads on a net at a new cell"

# Legalize the new cells alone and route what changed
# Release cells stay at their release places, resized or not (review
# finding E4).
set locked [concat [lock_unchanged $before_cell] [lock_release $release]]
detailed_placement
unlock $locked
check_placement -verbose
lassign [cell_counts $before_cell] added resized
set rerouted [drop_changed_wires $before_cell $before_pins]
global_route -end_incremental
route_nets_globally $rerouted
set release_resized [check_release_cells $release]
set moved [moved_cells $before_cell]
if {[llength $moved] > 0} {
    error "[llength $moved] cells from before the pass moved, such as [lrange $moved 0 4]"
}
step "$added new cells, [llength $rerouted] nets to route again"

set markers -
set antennas -
if {$added > 0} {
    step "detailed route"
    set markers [route_detail electrical]
    set antennas [antenna_count electrical]
    step "$markers routing violations, $antennas antenna violations"
}
write_summary electrical [list \
    pins_over_limit [llength $names] \
    slow_clock_pins [llength [concat {*}[dict values $slow]]] \
    data_buffers $buffers \
    tie_cells $ties \
    clock_buffers $clock_buffers \
    most_loads $most_loads \
    cells_added $added \
    nets_rerouted [llength $rerouted] \
    router_violations $markers \
    antenna_violations $antennas]
save_database $output
end_stage
