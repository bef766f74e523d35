# Read back one timing model and compare its arcs with the block

source [file join [file dirname [file normalize [info script]]] arcs.tcl]
set design greylock_dbe
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(VIEWS_OUT)
set work_dir $::env(VIEWS_WORK)
set model $::env(MODEL)
set tolerance 0.010
puts "views: read back $model"

# Ports of the block from the netlist's declarations
set in [open $out_dir/$design.v]
set declarations {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "$direction [string trim $range] $name"
    }
}
close $in
if {![llength $declarations]} {
    error "no port declarations in $design.v"
}

# Top netlist that holds one instance of the block
set wrapper $work_dir/$mode.$corner.wrapper.v
set out [open $wrapper w]
set names [lmap entry $declarations {lindex $entry end}]
puts $out "module views_top ([join $names {, }]);"
foreach entry $declarations {
    puts $out "  [join $entry { }];"
}
puts $out "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out

# Read the model and link the top
read_liberty $model
read_verilog $wrapper
link_design views_top
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
    error "$model holds no cell $design"
}
foreach port [get_ports *] {
    if {![llength [get_pins u_block/[get_full_name $port]]]} {
        error "$model lacks the port [get_full_name $port]"
    }
}

# Same clocks and loads as the block's constraints
# The clocks are propagated, so that the model's clock tree arcs give the
# insertion delay as the chip will see it. The shift models have no group
# clocks.
set in [open $out_dir/$design.$mode.$corner.sdc]
foreach line [split [read $in] \n] {
    if {$mode eq "shift" && [string match "*shift_clk*" $line]} continue
    if {[regexp {^(create_clock|set_load|set_propagated_clock) } $line]} {
        eval $line
    }
}
close $in
set_arc_constraints $mode
measure_arcs $mode $work_dir/arcs.$mode.$corner.model.txt

# Compare with the block, bit by bit
set block_file $work_dir/arcs.$mode.$corner.block.txt
set block [dict create]
set in [open $block_file]
while {[gets $in line] >= 0} {
    lassign [split $line \t] arc clock port figure
    dict set block $arc $port $figure
}
close $in
set rows {}
set failed 0
set in [open $work_dir/arcs.$mode.$corner.model.txt]
set worst [dict create]
while {[gets $in line] >= 0} {
    lassign [split $line \t] arc clock port figure
    if {![dict exists $block $arc $port]} {
        error "$port has no $arc figure in $block_file"
    }
    set flat [dict get $block $arc $port]
    set difference [expr {$figure - $flat}]
    if {![dict exists $worst $arc] || [dict get $worst $arc flat] < $flat} {
        dict set worst $arc [dict create clock $clock port $port flat $flat model $figure]
    }
    if {![dict exists $worst $arc largest] || abs($difference) > abs([dict get $worst $arc largest])} {
        dict set worst $arc largest $difference
    }
}
close $in
set out [open $work_dir/arcs.$mode.$corner.txt w]
dict for {arc entry} $worst {
    set largest [dict get $entry largest]
    set verdict [expr {abs($largest) <= $tolerance ? "ok" : "off"}]
    if {$verdict eq "off"} {
        incr failed
    }
    puts $out [format "%-8s %-5s %-16s %-9s %-13s %8.3f %8.3f %8.3f %8.3f  %s" $mode $corner $arc \
        [dict get $entry clock] [dict get $entry port] [dict get $entry flat] [dict get $entry model] \
        [expr {[dict get $entry model] - [dict get $entry flat]}] $largest $verdict]
}
close $out
puts "views: [dict size $worst] arcs compared, $failed off by more than $tolerance ns"
if {$failed} {
    exit 1
}
