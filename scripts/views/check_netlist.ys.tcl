# Read back a netlist in Yosys

set netlist $::env(NETLIST)
puts "views: read back [file tail $netlist] in Yosys"

# Cells from the kit's Liberty, or from stubs that also carry supply pins
if {[info exists ::env(STUBS)]} {
    yosys read_verilog -lib $::env(STUBS)
} else {
    source [file join [file dirname [file normalize [info script]]] .. .. flow greylock_dbe setup.tcl]
    yosys read_liberty -lib $cell_lib(slow)
    foreach name $macros {
        yosys read_liberty -lib $sram_dir/lib/${name}_$macro_corner(slow).lib
    }
}
yosys read_verilog $netlist
yosys hierarchy -check -top greylock_dbe
yosys tee -q -o $::env(REPORT) stat
puts "views: [file tail $netlist] links with every cell known"
