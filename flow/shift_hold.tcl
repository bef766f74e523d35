# Shift hold stage
# Hold repair in shift at the fast corner on the repaired, routed database,
# as the ECO levels' shift pass does. The post-route ECO repairs func and
# capture only, and on the layout with the macro pin diodes the tlm_data
# outputs, launched by shift_clk3 and held against core_clk's latency at the
# reference flop, read -0.033 ns. A session with both corners mixes their
# latencies on the generated group clocks, so only the fast corner is read.

source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/cell_places.tcl
begin_stage shift_hold

read_kit fast
read_db [stage_file eco odb]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/shift.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set block [ord::get_db_block]
read_spef $::env(SHIFT_HOLD_SPEF).min

set hold_margin 0.05
set before [worst_slack -min]
step [format "before repair: shift hold %.3f ns at the fast corner" $before]
set changed {}
if {$before < $hold_margin} {
    step "repair"
    remove_fillers
    set before_cell [cell_places]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

    # Only new and resized cells move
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
    global_route -end_incremental
    check_placement -verbose
    step "[llength [moved_cells $before_cell]] cells moved that the repair left alone"
    set after [worst_slack -min]
    step [format "after repair, on estimates for the new nets: shift hold %.3f ns" $after]

    step "detailed route"
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set_thread_count 8
    detailed_route -output_drc $report_dir/shift_hold.drc.rpt -verbose 1
    set_thread_count 4
    global_connect
    step "[drt::detailed_route_num_drvs] routing violations"
}
set out [open $report_dir/shift_hold.summary.txt w]
puts $out [format "before %.3f" $before]
puts $out "cells_changed [llength $changed]"
close $out
save_stage
end_stage
