# ECO final views

source [file join [file dirname [info script]] repair_lib.tcl]
begin_stage "$eco_level final"

read_kit
read_db $::env(FINISH_INPUT)
set block [ord::get_db_block]
set release [read_release_cells $eco_dir/release_cells.txt]
set final_dir $build_dir/final
file mkdir $final_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# Repair antennas in rounds, as the release's final stage does
# Up to four rounds run, each only while a violation remains. The release
# cells are locked around each round, so that the placer makes room for the
# diodes among the ECO's own cells only.
step "antenna check"
check_antennas -report_file $report_dir/$eco_level.final.antenna_before.txt
set antennas [ant::antenna_violation_count]
set antennas_before $antennas
step "$antennas antenna violations"
set round 0
set markers -
set diodes 0
set rerouted [dict create]
while {$antennas > 0 && $round < 4} {
    incr round

    # Free the sites under the filler for the diodes
    remove_fillers
    set before_cell [cell_places]
    set before_pins [net_pins]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $release [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas -ratio_margin 20
    unlock $locked
    check_placement -verbose
    incr diodes [lindex [cell_counts $before_cell] 0]

    # Route the nets of any ECO cell that the placer moved for a diode
    foreach name [drop_changed_wires $before_cell $before_pins] {
        dict set rerouted $name 1
    }
    set markers [route_detail final]
    check_antennas -report_file $report_dir/$eco_level.final.antenna.txt
    set antennas [ant::antenna_violation_count]
    step "$antennas antenna violations after round $round, $markers routing violations"
}
lassign [release_changes $release] missing moved resized
if {[llength $missing] || [llength $moved]} {
    error "[llength $missing] release cells are gone and [llength $moved] moved"
}

# Count the ECO's cells against release 1.0
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $release [plain_name $inst]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr added
    }
}
write_summary final [list \
    antenna_violations_before $antennas_before \
    antenna_rounds $round \
    antenna_violations_after $antennas \
    diodes_added $diodes \
    nets_rerouted [dict size $rerouted] \
    router_violations $markers \
    cells_not_in_release $added \
    release_cells_resized [llength $resized] \
    release_cells_moved [llength $moved] \
    release_cells_gone [llength $missing]]

# Write the views before extraction, which drops the router's patches
# The database takes its name only at the end, so that make never sees a
# final database without its parasitics.
step "write views"
write_db $final_dir/$design.odb.tmp
write_def $final_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $final_dir/$design.v

# Extract with the sign-off command's wire corners
# The kit's rules are nominal, and sign-off takes 1.12 and 0.88 times their
# capacitance for the slow and the fast corner.
step "extract parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $final_dir/$design.max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $final_dir/$design.min.spef
file rename -force $final_dir/$design.odb.tmp $final_dir/$design.odb
end_stage
