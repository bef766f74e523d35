# Reset pins to cmd_ready and tlm_valid

source [file join [file dirname [info script]] .. flow lib.tcl]
set corner $::env(CORNER)
read_kit $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints func.sdc]

# Time through the registers' asynchronous clears, which STA leaves out by default
set sta_preset_clear_arcs_enabled 1
set out [open $::env(REPORT) w]
foreach port {cmd_ready tlm_valid} {
    foreach reset {core_rst_n link_rst_n} {
        set path [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -unconstrained -path_delay max]
        if {[llength $path] == 0} {
            error "no path from $reset to $port"
        }
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $out [format "%s %s %s %.3f" $corner $reset $port $delay]
        puts [format "reset to ports: %s fall to %s fall, %.3f ns at the %s corner" $reset $port $delay $corner]
    }
}
close $out
