# ECO placement of the new cells

source [file join [file dirname [info script]] .. flow lib.tcl]
source [file join [file dirname [info script]] .. flow cell_places.tcl]
set eco_level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "eco1"}]
begin_stage "$eco_level place"

set splice_dir $::env(ECO_SPLICE_DIR)
read_kit
read_db $splice_dir/$design.odb
set block [ord::get_db_block]

proc read_lines {file} {
    set in [open $file]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    return $lines
}

# Take out the fill, which covers every free site
step "remove fill"
remove_fillers

# Lock every release cell, so that only the new cells move
set new_cells [dict create]
foreach name [read_lines $splice_dir/new_cells.txt] {
    dict set new_cells $name 1
}
set before [cell_places]
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [plain_name $inst]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
step "[llength $locked] release cells locked, [dict size $new_cells] new cells to place"

# Place the new cells in the free sites nearest their spot
step "detailed placement"
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved [lmap name [moved_cells $before] {expr {[dict exists $new_cells [string map {\\ {}} $name]] ? [continue] : $name}}]
if {[llength $moved]} {
    error "[llength $moved] release cells moved: [lrange $moved 0 9]"
}

# Measure how far each new cell went from its spot
set dbu [$block getDbUnitsPerMicron]
set worst 0.0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![dict exists $new_cells $name] || ![dict exists $before [$inst getName]]} continue
    lassign [lindex [dict get $before [$inst getName]] 1] x y
    lassign [$inst getLocation] new_x new_y
    set worst [expr {max($worst, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}
step [format "new cells moved at most %.1f um from their spot" $worst]

# Drop the wires of every net that the splice touched
set rerouted 0
foreach name [read_lines $splice_dir/touched_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
step "$rerouted nets to route again"
global_connect

set out [open $report_dir/$eco_level.place.summary.txt w]
puts $out "new_cells [dict size $new_cells]"
puts $out [format "largest_move_um %.1f" $worst]
puts $out "nets_unrouted $rerouted"
close $out
set output $build_dir/place/$design.odb
file mkdir [file dirname $output]
step "write $output"
write_db $output.tmp
file rename -force $output.tmp $output
write_verilog $build_dir/place/$design.v
file copy -force $splice_dir/new_cells.txt $build_dir/place/new_cells.txt
end_stage
