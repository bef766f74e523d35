# Detailed placement stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage place

load_stage place_global

# Set each tie that drives a macro pin beside that pin
# Global placement leaves these ties tens of microns off, behind the
# macro's halo among the pins' other cells, and the kit's weak tie then
# breaks the macro's slew limit at the typical and fast corners.
step "ties beside macro pins"
set block [ord::get_db_block]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set moved_ties 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $tie_cells [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal] || ![[[$load getInst] getMaster] isBlock]} continue
            set macro [[$load getInst] getBBox]
            set pin [$load getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
            if {([$pin yMin] + [$pin yMax]) / 2 < ([$macro yMin] + [$macro yMax]) / 2} {
                set y [expr {[$macro yMin] - $halo - $row_height}]
            } else {
                set y [expr {[$macro yMax] + $halo}]
            }
            $inst setLocation $x $y
            incr moved_ties
            break
        }
    }
}
step "$moved_ties ties moved beside their macro pins"

step "detailed placement"
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup at the slow corner by sizing and pin swaps, with a margin
# for the cells that legalization then moves. Buffering is left out,
# because repair_timing strings long buffer chains on side paths that fail
# once the cells are legalized.
step "repair timing"
repair_timing -setup -skip_buffering -setup_margin $repair_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Join resized cells to the supplies
global_connect

report_stage
save_stage
end_stage
