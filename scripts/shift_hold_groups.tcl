# Shift hold by scan group

source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

# Fail with a message and exit status 2
proc give_up {message} {
    puts "SHIFT HOLD ERROR: $message"
    exit 2
}

# Check the inputs
foreach name {DATABASE SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "set $name"
    }
}
foreach name {DATABASE SPEF SDC} {
    if {![file isfile $::env($name)]} {
        give_up "$name $::env($name) does not exist"
    }
}
set margin 0.1
set groups {0 1 2 3}

# Load the routed design at the fast corner
puts "shift hold: reading $::env(DATABASE)"
read_kit fast
read_db $::env(DATABASE)
puts "shift hold: reading $::env(SPEF)"
read_spef $::env(SPEF)
puts "shift hold: reading $::env(SDC)"
set ::clock_tree_built 1
if {[catch {read_constraints $::env(SDC)} unmatched]} {
    give_up $unmatched
}
if {[llength $unmatched]} {
    give_up "[llength $unmatched] objects of the constraints are not found: [lindex $unmatched 0]"
}
foreach group $groups {
    if {[llength [get_clocks -quiet shift_clk$group]] == 0} {
        give_up "the constraints define no clock shift_clk$group"
    }
}

# Collect the registers of each group clock
# Lockup latches are clocked by the launching group, so they are found here
# with the flops of that group. The scan inputs are the SCD pins of the flops
# and the D pins of the latches.
foreach group $groups {
    set clock shift_clk$group
    set clock_pins($group) [all_registers -clock $clock -clock_pins]
    set data_pins($group) [all_registers -clock $clock -data_pins]
    set latch_pins [all_registers -clock $clock -level_sensitive -data_pins]
    set scan_pins($group) $latch_pins
    foreach pin $data_pins($group) {
        if {[string match */SCD [get_full_name $pin]]} {
            lappend scan_pins($group) $pin
        }
    }
    puts [format "shift hold: %s clocks %d flops and %d latches" $clock \
        [llength [all_registers -clock $clock -edge_triggered]] [llength [all_registers -clock $clock -level_sensitive]]]
}

# Worst hold path and endpoints under the margin from one group to another
# An empty -from or -to list would leave the paths unrestricted, so it
# returns no path at once.
proc hold_row {launch to} {
    set worst ""
    set start -
    set end -
    if {[llength $::clock_pins($launch)] == 0 || [llength $to] == 0} {
        return [list $worst 0 $start $end]
    }
    foreach path [find_timing_paths -path_delay min -from $::clock_pins($launch) -to $to \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    set tight [dict create]
    foreach path [find_timing_paths -path_delay min -from $::clock_pins($launch) -to $to \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $::margin] {
        dict set tight [get_full_name [get_property $path endpoint]] 1
    }
    return [list $worst [dict size $tight] $start $end]
}

proc write_table {out title rows} {
    puts $out $title
    puts $out [format "%-6s %-7s %9s %9s  %s" launch capture "worst_ns" "under_$::margin" "worst path start -> end"]
    foreach row $rows {
        lassign $row launch capture worst tight start end
        if {$worst eq ""} {
            puts $out [format "%-6s %-7s %9s %9s  %s" $launch $capture "no path" - -]
        } else {
            puts $out [format "%-6s %-7s %9.3f %9d  %s -> %s" $launch $capture $worst $tight $start $end]
        }
    }
    puts $out ""
}

# Time every pair of groups, to all data pins and to the scan inputs alone
# A group without a path of either kind within itself fails the check,
# because every group holds four chains.
set rows {}
set scan_rows {}
set empty_groups {}
foreach launch $groups {
    foreach capture $groups {
        set row [hold_row $launch $data_pins($capture)]
        set scan_row [hold_row $launch $scan_pins($capture)]
        lappend rows [list $launch $capture {*}$row]
        lappend scan_rows [list $launch $capture {*}$scan_row]
        if {$launch == $capture && ([lindex $row 0] eq "" || [lindex $scan_row 0] eq "")} {
            lappend empty_groups $launch
        }
        if {[lindex $row 0] eq ""} {
            puts [format "shift hold: shift_clk%d to shift_clk%d, no path" $launch $capture]
            continue
        }
        set scan_worst [expr {[lindex $scan_row 0] eq "" ? "no scan path" : "scan inputs [format %.3f [lindex $scan_row 0]] ns"}]
        puts [format "shift hold: shift_clk%d to shift_clk%d, worst %.3f ns, %d endpoints under %.2f ns, %s" \
            $launch $capture [lindex $row 0] [lindex $row 1] $margin $scan_worst]
    }
}

# Write the tables
file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts $out "Shift-mode hold at the fast corner by launch and capture group"
puts $out "database $::env(DATABASE)"
puts $out "spef     $::env(SPEF)"
puts $out "sdc      $::env(SDC)"
puts $out ""
write_table $out "All register data pins (D, SCD, SCE and latch D)" $rows
write_table $out "Scan inputs alone (flop SCD and lockup latch D)" $scan_rows
close $out
puts "shift hold: tables written to $::env(REPORT)"

if {[llength $empty_groups]} {
    puts "SHIFT HOLD FAILED: no hold path or no scan path within group [join $empty_groups {, }]"
    exit 1
}
puts "SHIFT HOLD DONE"
