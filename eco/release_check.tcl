# The repair stage's own stop on a release cell that is gone or moved
# (check_release_cells in eco/repair_lib.tcl, as eco/repair.tcl and
# eco/electrical.tcl call it after legalization), run alone on a database,
# for the stop's self-test

source [file join [file dirname [file normalize [info script]]] repair_lib.tcl]
read_db $::env(DATABASE)
set release [read_release_cells $::env(RELEASE_CELLS)]
set resized [check_release_cells $release]
puts "release cells: none gone or moved in $::env(DATABASE), [llength $resized] resized"
