# Final views stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage final

read_kit
read_db [stage_file diodes odb]
set final_dir $build_dir/final
file mkdir $final_dir

# Antenna repair on the routed nets
# Rerouting after the diodes of global routing still leaves long Metal2 and
# Metal3 runs into cell pins over the ratio. Each round adds diodes with a
# 20% margin on the ratio and routes again, and later rounds take the nets
# that the reroute before broke. Run 5 kept 3 of 15 after one round
# without the margin. Run 13 went from 69 to 3 to none in two rounds, and
# run 15 from 63 to 4 to one net, which kept a Metal3 ratio of 382 with
# three diodes on it, so up to four rounds are run, each only while a
# violation remains.
step "antenna check"
check_antennas -report_file $report_dir/final.antenna_before.txt
set antennas [ant::antenna_violation_count]
step "$antennas antenna violations"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set round 0
while {$antennas > 0 && $round < 4} {
    incr round

    # Diodes need free sites, so the filler is taken out and put back
    remove_fillers
    repair_antennas -ratio_margin 20
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set_thread_count 8
    detailed_route -output_drc $report_dir/final.drc.rpt -verbose 1
    set_thread_count 4
    global_connect
    check_antennas -report_file $report_dir/final.antenna.txt
    set antennas [ant::antenna_violation_count]
    step "$antennas antenna violations after round $round"
}
set out [open $report_dir/final.summary.txt w]
puts $out "router_violations [drt::detailed_route_num_drvs]"
puts $out "antenna_violations $antennas"
close $out

# Write the views before extraction, which drops the router's patches
step "write views"
save_stage
write_def $final_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $final_dir/$design.v

step "extract parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef

# Scale the capacitances to the sign-off command's wire corners
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $final_dir/$design.max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $final_dir/$design.min.spef

step "cell area"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $cell]} continue
    set kind logic
    if {[string match hold* [$inst getName]]} {
        set kind hold
    } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match macro_clock* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        set kind clock
    } elseif {[string match sg13g2_antenna* $cell]} {
        set kind antenna
    }
    if {![dict exists $area $kind]} {
        dict set area $kind 0.0
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $area]]
set out [open $report_dir/final.area.txt w]
puts $out [format "%-8s %8s %12s %7s" kind cells area_um2 share]
dict for {kind value} $area {
    puts $out [format "%-8s %8d %12.0f %6.2f%%" $kind [dict get $count $kind] $value [expr {100.0 * $value / $total}]]
}
puts $out [format "%-8s %8s %12.0f" total "" $total]
close $out

# Show Metal5 alone, which keeps the picture small
step "layout picture"
save_image -width 560 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/TopMetal1 false} \
    $report_dir/final.png
end_stage
