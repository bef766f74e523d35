# Clock tree stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage cts

load_stage scan {slow fast}
source $flow_dir/$block/clock.tcl

step "detach macro clocks"
set detached [detach_macro_clocks]
set link_detached [detach_link_test_clock]
step "[llength $detached] macro clock pins and the link mux's test input"

step "clock tree"
source $platform_dir/setRC.tcl
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
lassign [split_clock_fanout] split_nets split_buffers
step "$split_buffers buffers split $split_nets clock nets over the fanout limit"
estimate_parasitics -placement
repair_clock_nets
step "[pull_ties] ties set beside their loads again"
detailed_placement

step "propagated clocks"
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_worst_slack -max
step "[split_slow_clock_nets] buffers split clock nets with slow clock pins"

step "macro clock branch"
attach_macro_clocks $detached
attach_link_test_clock $link_detached
if {[catch plan_reset_ports message]} {
    puts $::errorInfo
    error "reset planning: $message"
}
detailed_placement
estimate_parasitics -placement
sta::redirect_file_begin $report_dir/cts.skew.txt
report_clock_skew
sta::redirect_file_end

# Read the constraints again now that the tree is built, so that the port
# budgets count from the tree's mean arrival
read_flow_constraints
estimate_parasitics -placement
step "before repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

step "repair design"
repair_design
estimate_parasitics -placement

step "repair setup"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 10
estimate_parasitics -placement

step "repair hold"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Slack at each corner
set out [open $report_dir/cts.corners.txt w]
foreach corner {slow fast} {
    puts $out [format "%-5s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $report_dir/cts.hold.txt
report_gate_slews $report_dir/cts.gate_slews.txt

report_stage
save_stage
end_stage
