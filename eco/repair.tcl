# ECO timing repair pass

source [file join [file dirname [info script]] repair_lib.tcl]
set pass $::env(ECO_PASS)
set label $::env(ECO_LABEL)
begin_stage "$eco_level $label"

# Load the pass's database, constraints and parasitics
# Shift mode is timed at the fast corner alone, because a session with both
# corners mixes their latencies on the generated group clocks.
set input $::env(ECO_INPUT)
set spef $::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)
set route $::env(ECO_ROUTE)
set corners [expr {$pass eq "shift" ? "fast" : "slow fast"}]
read_kit $corners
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
set release [read_release_cells $eco_dir/release_cells.txt]
if {$pass eq "shift"} {
    read_spef $spef.min
} else {
    read_spef -corner slow $spef.max
    read_spef -corner fast $spef.min
}

# Slack at each corner loaded
# A session with one corner has no corner names, so the fast corner of the
# shift pass is timed without one.
proc corner_option {corner} {
    return [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
}

proc slack_figures {} {
    set figures {}
    foreach corner $::corners {
        set option [corner_option $corner]
        lappend figures setup_wns_${corner}_ns [format %.3f [worst_slack -max {*}$option]] \
            setup_tns_${corner}_ns [format %.3f [total_negative_slack -max {*}$option]] \
            hold_wns_${corner}_ns [format %.3f [worst_slack -min {*}$option]] \
            hold_tns_${corner}_ns [format %.3f [total_negative_slack -min {*}$option]]
    }
    return $figures
}

proc slack_line {figures} {
    set words {}
    foreach {name value} $figures {
        if {[string match *wns* $name]} {
            lappend words "[lindex [split $name _] 0] $value ns at the [lindex [split $name _] 2] corner"
        }
    }
    return [join $words ", "]
}

set before [slack_figures]
set limits_before [llength [violators]]
step "before repair: [slack_line $before], $limits_before pins over a slew, capacitance or fanout limit"

# Repair with the release's margins
# The func passes always run, because the first takes the slew, capacitance
# and fanout limits as well. The capture and shift passes repair only a hold
# miss.
set setup_margin 0.10
set hold_margin 0.05
set hold_slack [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -min {*}[corner_option $corner]}]]
set func_pass [expr {$pass eq "func"}]
set added 0
set resized 0
set rerouted {}
set release_resized {}
set given_back {}
if {$func_pass || $hold_slack < $hold_margin} {
    step "repair"
    remove_fillers
    set before_cell [cell_places]
    set before_pins [net_pins]
    global_route -start_incremental

    # Keep every release buffer
    # repair_timing removes buffers on setup paths unless told not to. No
    # release cell may go, so the setup passes keep them all.
    # A resized release cell that no longer fits its release place gets its
    # release master back and is kept from the resizer, and the repair runs
    # again to find another fix; the third round's misfits stay unresized.
    # Only the first round repairs the limits: a pin swap of the timing
    # repair is not seen by the incremental global router, and the limit
    # repair, which builds its trees from the global routes, stops on the
    # swapped net (RSZ-0074, seen in the second func pass). A size given
    # back is the release's, and the electrical pass and the sign-off
    # command's electrical check both follow.
    for {set round 1} {1} {incr round} {
        if {$func_pass && $round == 1} {
            repair_design
        }
        if {$pass eq "func" && $label eq "second"} {
            repair_timing -setup -skip_buffering -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100
        } elseif {$func_pass} {
            repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 2
        }
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
        set misfits [fit_release_sizes $release]
        lappend given_back {*}$misfits
        if {[llength $misfits] == 0 || $round == 3} break
        step "repair round $round: [llength $misfits] resized release cells did not fit their places and have their release masters back: [lrange $misfits 0 4]"
    }

    # Legalize the new cells alone: release cells stay at their release
    # places, resized or not (review finding E4)
    set locked [concat [lock_unchanged $before_cell] [lock_release $release]]
    detailed_placement
    unlock $locked
    check_placement -verbose
    clear_dont_touch $given_back

    lassign [cell_counts $before_cell] added resized
    set release_resized [check_release_cells $release]

    # Take the slack before the global routes change the parasitics
    # New and changed nets carry the resizer's estimates here, so the
    # routed figure comes from the next extraction.
    set after [slack_figures]

    set rerouted [drop_changed_wires $before_cell $before_pins]
    step "$added new cells, $resized resized, [llength $rerouted] nets to route again"
    global_route -end_incremental
    route_nets_globally $rerouted
} else {
    set after $before
}
set repaired [expr {$added + $resized + [llength $rerouted] > 0}]
step "after repair: [slack_line $after]"

# Route what this pass and an unrouted pass before it changed
set earlier 0
if {[file exists $input.repaired]} {
    set flag [open $input.repaired]
    set earlier [string trim [read $flag]]
    close $flag
}
set pending [expr {$repaired || $earlier}]
set markers -
set antennas -
if {$route && $pending} {
    step "detailed route"
    set markers [route_detail $label]
    set antennas [antenna_count $label]
    step "$markers routing violations, $antennas antenna violations"
    set pending 0
}

set figures {}
foreach {name value} $before {
    lappend figures before_$name $value
}
foreach {name value} $after {
    lappend figures after_$name $value
}
lappend figures before_pins_over_limit $limits_before cells_added $added cells_resized $resized release_cells_resized [llength $release_resized] \
    release_sizes_given_back [llength [lsort -unique $given_back]] \
    nets_rerouted [llength $rerouted] router_violations $markers antenna_violations $antennas
write_summary $label $figures
set flag [open $output.repaired w]
puts $flag $pending
close $flag
save_database $output
end_stage
