# Floorplan stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage floorplan

step "read netlist"
read_kit
read_verilog [stage_file synth v]
link_design $design
set_dont_use $dont_use

# Drop the buffers that ABC added, since repair_design buffers the placed nets
step "remove synthesis buffers"
remove_buffers

# Swap in scan flops
# This must come before the power grid, since scan_replace crashes on a
# database that already holds one.
step "scan replace"
scan_replace

step "outline, macros and pins"
source $flow_dir/$block/floorplan.tcl

# Give every tie load its own tie cell
# Synthesis ties all constant pins to one cell, among them the reset pins of
# the flops without a reset, and repair_design never buffers a tie net.
step "tie cells"
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# A diode in front of each macro input, fixed before the cells are placed
source $flow_dir/macro_diodes.tcl
step "macro input diodes"
step "[place_input_diodes [ord::get_db_block]] diodes in front of the macro inputs"

save_stage
report_floorplan
end_stage
