# Macro pin diodes stage
# A diode beside each macro pin that has none yet (flow/macro_diodes.tcl),
# on the routed and repaired database, in a session of its own: the antenna
# repair that follows crashed in a session whose incremental global router
# had followed this stage's changes. DIODES_INPUT, DIODES_OUTPUT and
# DIODES_LABEL let an ECO level run it on its own database.

source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/macro_diodes.tcl
begin_stage diodes

set input [expr {[info exists ::env(DIODES_INPUT)] ? $::env(DIODES_INPUT) : [stage_file shift_hold odb]}]
set output [expr {[info exists ::env(DIODES_OUTPUT)] ? $::env(DIODES_OUTPUT) : [stage_file diodes odb]}]
set label [expr {[info exists ::env(DIODES_LABEL)] ? $::env(DIODES_LABEL) : "diodes"}]
read_kit
read_db $input
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

lassign [place_macro_diodes [ord::get_db_block] $report_dir/$label.macro_diodes.txt] added bare
step "$added diodes added beside macro pins, $bare pins without one within reach"
set out [open $report_dir/$label.summary.txt w]
puts $out "macro_diodes_added $added"
puts $out "macro_pins_without_diode $bare"
puts $out "router_violations [drt::detailed_route_num_drvs]"
close $out

step "write $output"
file mkdir [file dirname $output]
write_db $output.tmp
file rename -force $output.tmp $output
end_stage
