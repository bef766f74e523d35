# Electrical repair stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage electrical

# Load the ECO's database with its own extraction at three corners
# The macros' slew limits bind at the typical and fast corners, where they
# are lower, so all three are judged here.
read_kit {slow typical fast}
read_db [stage_file eco odb]
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set spef $build_dir/electrical/$design.spef
read_spef -corner slow $spef.max
read_spef -corner typical $spef.nominal
read_spef -corner fast $spef.min
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over a slew or capacitance limit
# The resizer's repair sees only wire load on the nets that it builds
# (EST-0027), so run 9 left 22 slew and 38 capacitance misses at the slow
# corner after the ECO: macro address pins at the end of long nets and flop
# outputs driving 400 fF. They are listed from the extracted design and
# buffered by hand.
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

set names [violators]
step "[llength $names] pins over a slew or capacitance limit at some corner"
set out [open $report_dir/electrical.before.txt w]
puts $out [join $names "\n"]
close $out

# Note every cell's master and place before the repair
foreach inst [$block getInsts] {
    set before_cell($inst) [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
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
    set output [odb::dbNet_create $block "electrical_net_$index"]
    if {[$iterm isOutputSignal]} {
        # Carry every load from a strong buffer beside the driver
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            $load disconnect
            $load connect $output
        }
        add_buffer sg13g2_buf_8 electrical_buffer_$index $x $y $net $output
        dict set buffered $net 1
    } else {
        # Drive the slow pin alone from a buffer beside it
        $iterm disconnect
        $iterm connect $output
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [[$iterm getInst] getBBox]
            set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMin] - round(($macro_halo + 3.78) * $dbu) : [$macro yMax] + round($macro_halo * $dbu)}]
        }
        add_buffer sg13g2_buf_4 electrical_buffer_$index $x $y $net $output
    }
    incr index
}
step "$index buffers"

# Give slow clock pins a buffer beside them
# Leaf buffers whose flops lie beyond a macro row were legalized on the far
# side of it, and run 9's routed clock pins read up to 341 ps at the typical
# corner against 150 ps. The slow flops of each such leaf net move to a
# buffer at their own middle.
set clock_slew_limit 0.13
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
    set master sg13g2_buf_8
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set output [odb::dbNet_create $block "electrical_clock_$clock_buffers"]
    $output setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    add_buffer $master electrical_clock_buffer_$clock_buffers \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net $output
    incr clock_buffers
}
step "$clock_buffers clock buffers for [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow] {llength $pins}]] slow clock pins"

# Legalize the new cells alone and route what changed
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before_cell($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[info exists before_cell($inst)] && $before_cell($inst) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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

step "detailed route"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count 8
detailed_route -output_drc $report_dir/electrical.drc.rpt -verbose 1
set_thread_count 4
global_connect
set out [open $report_dir/electrical.summary.txt w]
puts $out "pins_before [llength $names]"
puts $out "buffers $index"
puts $out "clock_buffers $clock_buffers"
puts $out "router_violations [drt::detailed_route_num_drvs]"
close $out
save_stage
end_stage
