# Copy of a database without the power grid's wires of one supply net

read_db $::env(DATABASE)
set net [[ord::get_db_block] findNet $::env(NET)]
set removed 0
foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
}
puts "removed $removed special wires of $::env(NET)"
write_db $::env(OUTPUT)
