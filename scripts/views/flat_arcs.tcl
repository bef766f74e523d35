# Port arcs of the routed block at one mode and corner

source [file join [file dirname [file normalize [info script]]] .. .. flow lib.tcl]
source [file join [file dirname [file normalize [info script]]] arcs.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set final_dir $::env(VIEWS_FINAL)
set out_dir $::env(VIEWS_OUT)
set_thread_count 1
puts "views: block arcs in $mode at the $corner corner"

# Constraints of the model without port delays
# Delays with a reference pin cannot be unset safely, so the measured
# delays are set on a copy that has none. The group clocks are left out
# in shift, as in the shift models.
set in [open $out_dir/$design.$mode.$corner.sdc]
set kept {}
foreach line [split [read $in] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} continue
    if {$mode eq "shift" && [string match "*shift_clk*" $line]} continue
    lappend kept $line
}
close $in
set measure_sdc $build_dir/$mode.$corner.measure.sdc
set out [open $measure_sdc w]
puts $out [join $kept \n]
close $out

# Routed block with this corner's parasitics
read_kit $corner
read_db $final_dir/$design.odb
read_spef $out_dir/$design.$corner.spef
set unmatched [read_constraints $measure_sdc]
if {[llength $unmatched]} {
    error "$measure_sdc names objects that the final database lacks"
}
set_arc_constraints $mode
measure_arcs $mode $build_dir/arcs.$mode.$corner.block.txt
puts "views: arcs.$mode.$corner.block.txt"
