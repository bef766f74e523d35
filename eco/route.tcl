# ECO routing of the spliced nets

source [file join [file dirname [info script]] repair_lib.tcl]
begin_stage "$eco_level route"

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_kit
read_db $input
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set block [ord::get_db_block]

# Record the release cells for the later passes
file mkdir $eco_dir
set new_cells [read_names $::env(ECO_NEW_CELLS)]
write_release_cells $eco_dir/release_cells.txt $new_cells
step "[dict size $new_cells] new cells, [expr {[llength [$block getInsts]] - [dict size $new_cells]}] release cells"

# Check the splice's placement
check_placement -verbose

set open [open_nets]
step "[llength $open] nets without wires"
set out [open $eco_dir/open_nets.txt w]
foreach net $open {
    puts $out [$net getName]
}
close $out

# Route them globally on their own
route_nets_globally [lmap net $open {$net getName}]

step "detailed route"
set markers [route_detail route]
set left [llength [open_nets]]
step "$markers routing violations, $left nets still without wires"
set antennas [antenna_count route]

write_summary route [list \
    new_cells [dict size $new_cells] \
    nets_routed [llength $open] \
    nets_without_wires $left \
    router_violations $markers \
    antenna_violations $antennas]
if {$left > 0} {
    error "$left nets are still without wires"
}
save_database $output
end_stage
