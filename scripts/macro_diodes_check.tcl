# Every macro input, and every cell input that a macro output drives, must
# have a diode of its own on its net within reach (flow/macro_diodes.tcl).
# Writes the table of pins and diodes to REPORT and fails on any pin
# without one.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/lib.tcl
source $project_dir/flow/macro_diodes.tcl
read_kit
if {![file exists $::env(DATABASE)]} {
    puts "MACRO DIODES FAIL: no database $::env(DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set targets [macro_diode_targets $block]
if {![llength $targets]} {
    puts "MACRO DIODES FAIL: no macro pin found"
    exit 1
}
lassign [write_macro_diodes $block $::env(REPORT)] matched missing worst
puts [format "macro diodes: %d pins, %d with a diode within %.0f um (farthest %.1f um), %d without" \
    [llength $targets] $matched $macro_diode_reach $worst $missing]
if {$missing > 0} {
    puts "MACRO DIODES FAIL: $missing pins without a diode, see $::env(REPORT)"
    exit 1
}
puts "MACRO DIODES PASS"
