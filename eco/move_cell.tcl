# Copy of a database with one cell moved by one site to the right, for the
# frozen table writer's self-test

read_db $::env(DATABASE)
set block [ord::get_db_block]
# The database escapes the hierarchy in names, so the cell is found by its
# plain name
set inst NULL
foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $::env(CELL)} {
        set inst $candidate
        break
    }
}
if {$inst eq "NULL"} {
    error "no cell $::env(CELL) in $::env(DATABASE)"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
puts "moved $::env(CELL) by $site database units"
write_db $::env(OUTPUT)
