# Routing stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage route

load_stage cts {slow fast}
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl

# Routing layers
# Signals use Metal2 to Metal5. TopMetal1 carries the supply straps and
# TopMetal2 belongs to the chip.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# Leave room on the lower layers
# Metal2 holds the cell and macro pins, so it is derated most, which keeps
# the detailed router out of crowded pin areas.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Count the overflow from the congestion report, which the router writes
# only while congestion remains
step "global route"
set congestion $report_dir/route.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
    set in [open $congestion]
    set overflow [regexp -all {<item>} [read $in]]
    close $in
}
step "overflow markers $overflow"

# Repair on the global routes
# Setup read 1.4 ns worse on the global routes than after the tree, and
# detailed routing kept that, so it is repaired here.
estimate_parasitics -global_routing
step "before repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
repair_design
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_buffer_percent 5
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
step "after repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
if {[file exists $congestion]} {
    set in [open $congestion]
    set overflow [regexp -all {<item>} [read $in]]
    close $in
}
step "overflow markers $overflow"

step "antenna repair"
repair_antennas -iterations 5
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set out [open $report_dir/route.global.txt w]
puts $out "overflow $overflow"
foreach corner {slow fast} {
    puts $out [format "%-5s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $out
if {$overflow > 0} {
    save_stage
    error "global routing left $overflow overflow, see $report_dir/route.congestion.rpt"
}

# Fill before detailed routing
# Filler cells placed now route clean. Decap cells are left out of the
# list because they break the Metal1 rules next to some cells.
step "filler"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

step "detailed route"
set_thread_count 8
detailed_route -output_drc $report_dir/route.drc.rpt -verbose 1
set_thread_count 4

set markers [drt::detailed_route_num_drvs]
step "$markers routing violations"

step "antenna check"
check_antennas -report_file $report_dir/route.antenna.txt
set antennas [ant::antenna_violation_count]
set out [open $report_dir/route.summary.txt w]
puts $out "overflow $overflow"
puts $out "router_violations $markers"
puts $out "antenna_violations $antennas"
close $out

save_stage
end_stage
