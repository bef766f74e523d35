# Hand-off constraints of one mode

source [file join [file dirname [file normalize [info script]]] .. .. flow lib.tcl]
set mode $::env(MODE)
set final_dir $::env(VIEWS_FINAL)
set out_dir $::env(VIEWS_OUT)
set_thread_count 1
puts "views: constraints of $mode"

# Read the mode's own constraints on the routed block
read_kit slow
read_db $final_dir/$design.odb
read_spef $final_dir/$design.max.spef
set ::clock_tree_built 1
set unmatched [read_constraints $project_dir/constraints/$mode.sdc]
if {[llength $unmatched]} {
    error "constraints/$mode.sdc names objects that the final database lacks:\n[join $unmatched \n]"
}

# Write them out with every reference pin resolved
set written $build_dir/$mode.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Join continued lines
set in [open $written]
set commands {}
set pending ""
foreach line [split [read $in] \n] {
    if {[string index $line end] eq "\\"} {
        append pending [string range $line 0 end-1]
        continue
    }
    lappend commands "$pending$line"
    set pending ""
}
close $in

# Drop the port drivers
# At the chip the real driver of each port takes the place of the block's
# assumed sg13g2_buf_4, and a driver left in the constraints would also be
# counted into every arc of the timing models.
set kept {}
set dropped 0
foreach command $commands {
    if {[string match "set_driving_cell *" $command]} {
        incr dropped
        continue
    }
    if {[string match "#*" $command] && [llength $kept] == 0} continue
    lappend kept $command
}
set out [open $out_dir/$design.$mode.sdc w]
puts $out "# Greylock-DBE $mode mode, as read on the routed block"
puts $out ""
puts $out [string trim [join $kept \n]]
close $out
puts "views: $design.$mode.sdc, [llength $kept] lines, $dropped port drivers left out"
