# Hand-off constraints of one mode at one corner

source [file join [file dirname [file normalize [info script]]] .. .. flow lib.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set final_dir $::env(VIEWS_FINAL)
set out_dir $::env(VIEWS_OUT)
set_thread_count 1
puts "views: constraints of $mode at the $corner corner"

# Read the mode's constraints on the routed block at this corner alone
# The port budgets resolve to the flop whose clock arrival is nearest the
# mean, and that flop differs between corners, so each corner gets its own
# reference pins.
read_kit $corner
read_db $final_dir/$design.odb
read_spef $final_dir/$design.[expr {$corner eq "slow" ? "max" : "min"}].spef
set ::clock_tree_built 1
set unmatched [read_constraints $project_dir/constraints/$mode.sdc]
if {[llength $unmatched]} {
    error "constraints/$mode.sdc names objects that the final database lacks:\n[join $unmatched \n]"
}

# Write them out with every reference pin resolved
set written $build_dir/$mode.$corner.written.sdc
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
set sdc_name $design.$mode.$corner.sdc
set out [open $out_dir/$sdc_name w]
puts $out "# Greylock-DBE $mode mode at the $corner corner, as read on the routed block"
puts $out ""
puts $out [string trim [join $kept \n]]
close $out
puts "views: $sdc_name, [llength $kept] lines, $dropped port drivers left out"
