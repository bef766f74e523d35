# Read back the logic netlist with a mode's constraints and a corner's parasitics

source [file join [file dirname [file normalize [info script]]] .. .. flow lib.tcl]
set netlist $::env(NETLIST)
set corner $::env(CORNER)
set sdc $::env(SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
puts "views: read back [file tail $netlist] with [file tail $sdc] [file tail $spef]"

read_liberty $cell_lib($corner)
foreach name $macros {
    read_liberty $sram_dir/lib/${name}_$macro_corner($corner).lib
}
read_verilog $netlist
link_design $design

# Constraints must match every object they name
set unmatched [read_constraints $sdc]
if {[llength $unmatched]} {
    error "$sdc names objects that the netlist lacks:\n[join [lrange $unmatched 0 9] \n]"
}

# Parasitics must name only what the netlist holds
# The reader only warns of a name that it cannot find, so its messages are
# caught and counted.
if {$spef ne ""} {
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "$spef: $message"
    }
    set missing [regexp -all {not found} $messages]
    if {$missing} {
        error "$spef names $missing objects that the netlist lacks"
    }
    report_parasitic_annotation
}
puts [format "views: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
