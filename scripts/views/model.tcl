# Timing model of one mode at one corner

source [file join [file dirname [file normalize [info script]]] .. .. flow lib.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set final_dir $::env(VIEWS_FINAL)
set out_dir $::env(VIEWS_OUT)
set library ${design}_${mode}_$corner
set_thread_count 1
puts "views: model $library"

# Routed block with this corner's parasitics alone
# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output.
read_kit $corner
read_db $final_dir/$design.odb
read_spef $final_dir/$design.[expr {$corner eq "slow" ? "max" : "min"}].spef
set unmatched [read_constraints $out_dir/$design.$mode.$corner.sdc]
if {[llength $unmatched]} {
    error "$design.$mode.$corner.sdc names objects that the final database lacks"
}

# Unload the outputs
# The tool adds the constraints' set_load to every load of the output
# tables, and the chip brings its own load.
set_load 0.0 [all_outputs]

# Record the mean clock arrival at the flops and the skew
# The mean is the reference that the port budgets count from.
source /opt/signoff/sdc.tcl
set clocks_file $build_dir/clocks.$mode.$corner.txt
set out [open $clocks_file w]
foreach clock [get_clocks -quiet {core_clk link_clk}] {
    set name [get_name $clock]
    puts $out [format "mean %s %s %s %.3f" $mode $corner $name [mean_clock_arrival $name]]
}
close $out
report_clock_skew -digits 3 >> $clocks_file

# Take the group clocks out in shift
# They are generated on the root gates inside the block, where a model
# cannot hold them, and every arc that ends on them would be lost. Without
# them each group flop is timed on core_clk through its root gate, which is
# the tester edge that the group takes.
if {$mode eq "shift"} {
    delete_generated_clock [get_clocks shift_clk*]
}

# Record insertion delay as the model sees the clocks
# The SRAM clock pins sit on an early branch by design and set the
# minimum latency.
report_clock_latency -digits 3 >> $clocks_file

# Write the model
set raw $build_dir/$library.raw.lib
write_timing_model -library_name $library -cell_name $design $raw

# Leakage of every cell and macro at this corner
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_area [expr {[$die dx] / $dbu * [$die dy] / $dbu}]
puts [format "views: leakage %.3f mW, die %.0f um2" [expr {$leakage * 1e3}] $die_area]

# Give the model the die area, its leakage and supply pins
# The tool writes the summed instance area without a semicolon and the
# supplies as plain input pins.
set in [open $raw]
set text [read $in]
close $in
regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts
regsub {comment\s*:\s*"";} $text "comment : \"Greylock-DBE in $mode mode at the $corner corner, from the routed block\";" text
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text
if {![regsub {area\s*:\s*[0-9.]+[ \t]*;?} $text [format "area : %.3f;\n    cell_leakage_power : %.1f;" $die_area [expr {$leakage * 1e12}]] text]} {
    error "no cell area in $raw"
}
foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\)\\s*\\{\[^\}\]*\\}"
    if {![regsub $pattern $text "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]} {
        error "no $pin pin in $raw"
    }
}
set out [open $out_dir/$design.$mode.$corner.lib w]
puts -nonewline $out $text
close $out
puts "views: $design.$mode.$corner.lib"
