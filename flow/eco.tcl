# Post-route repair stage

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] cell_places.tcl]
set pass $::env(ECO_PASS)
set label $::env(ECO_LABEL)
begin_stage "eco $label"

# Load the pass's database and constraints
# A pass repairs one mode on the parasitics extracted from its input, in
# a session of its own, because an input delay with a reference pin cannot
# be replaced within one. The first func pass repairs setup, hold and the
# electrical limits and routes. Its result is extracted again, and a second
# func pass and the capture pass then repair on fresh parasitics, where run
# 8 left capture hold 0.26 ns short on the routed design's parasitics.
set input $::env(ECO_INPUT)
set spef $::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)
set route $::env(ECO_ROUTE)
read_kit {slow fast}
read_db $input
set ::clock_tree_built 1
if {$pass eq "func"} {
    read_flow_constraints
} else {
    read_constraints $project_dir/constraints/$pass.sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set block [ord::get_db_block]

proc slack_line {} {
    return [format "setup %.3f ns (%.3f total), hold %.3f ns at the fast corner, %.3f ns at the slow corner" \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# Read the parasitics at both corners
# They come from a session of their own, because extraction drops the
# router's patches from the database that it runs on, with the sign-off
# command's maximum wire model at the slow corner and its minimum at the
# fast one. The resizer takes these as its source, and estimates the nets
# that it changes from wire load alone (EST-0027), which is why the
# repaired design is extracted and repaired again.
read_spef -corner slow $spef.max
read_spef -corner fast $spef.min
set before [slack_line]
step "before repair: $before"

# Repair only where the routed design misses
# Run 5's final timing read +0.100 ns of setup on the nominal extraction,
# and sign-off -0.355 ns with the capacitance scaled. With the scaled wire
# models here, the margins only cover the nets that the repair reroutes.
set setup_margin 0.10
set hold_margin 0.05
set hold_slack [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
# The func pass always repairs, because it takes the slew, capacitance and
# fanout limits as well. The capture pass repairs only a hold miss.
set func_pass [expr {$pass eq "func"}]
set repaired 0
if {$func_pass || $hold_slack < $hold_margin} {
    set repaired 1

    # Note every cell's master and place before the repair
    step "repair"
    remove_fillers
    set before_cell [cell_places]
    global_route -start_incremental
    # The second func pass works on the first pass's routes, whose global
    # routes the resizer cannot rebuild into buffer trees (RSZ-0074 in run
    # 9), so it repairs setup by sizing and pin swaps alone.
    if {$pass eq "func" && $label eq "second"} {
        repair_design
        repair_timing -setup -skip_buffering -setup_margin $setup_margin -repair_tns 100
    } elseif {$pass eq "func"} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 2
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

    # Lock what the repair left alone, so that only new and resized cells move
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cell $name] && [lindex [dict get $before_cell $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of every net on a new, resized or moved cell
    set rerouted [dict create]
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
            dict set rerouted [$net getName] 1
        }
    }
    step "[llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
    set repaired [expr {[llength $changed] > 0}]
    global_route -end_incremental
    check_placement -verbose
    step "[llength [moved_cells $before_cell]] cells moved that the repair left alone"
}

# New and moved nets carry estimates here, so the routed figure comes from
# the final stage's extraction
set after [slack_line]
step "after repair: $after"
set out [open $report_dir/eco.$label.summary.txt w]
puts $out "before $before"
puts $out "after $after"
puts $out "repaired $repaired"
close $out

# Route what this pass and an unrouted pass before it changed
set earlier 0
if {[file exists $input.repaired]} {
    set flag [open $input.repaired]
    set earlier [string trim [read $flag]]
    close $flag
}
set pending [expr {$repaired || $earlier}]
if {$route} {
    set markers 0
    if {$pending} {
        step "detailed route"
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        set_thread_count 8
        detailed_route -output_drc $report_dir/eco.$label.drc.rpt -verbose 1
        set_thread_count 4
        global_connect
        set markers [drt::detailed_route_num_drvs]
    }
    set pending 0
    set out [open $report_dir/eco.summary.txt w]
    puts $out "router_violations $markers"
    close $out
}
set flag [open $output.repaired w]
puts $flag $pending
close $flag
step "write $output"
write_db $output.tmp
file rename -force $output.tmp $output
end_stage
