# Cell places before and after an ECO edit

# Every cell's master and place, by name
# The names key it, not the database handles: a handle freed by
# remove_fillers is handed to the next new cell, which then looked like a
# cell from before (run 13's electrical pass locked its own new buffers so).
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Cells that kept their master but not their place
proc moved_cells {before} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master place
        if {$master eq [[$inst getMaster] getName] && $place ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    return $moved
}
