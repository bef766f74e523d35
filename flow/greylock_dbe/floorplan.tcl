# Greylock-DBE floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Size the core from the scan netlist's cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Count the tie cells to come, one for each constant pin
set tie_loads 0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $tie_cells [$master getName]] < 0} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]]
        incr tie_loads $loads
        set tie_area [expr {$tie_area + ($loads - 1) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set cell_area [expr {$cell_area + $tie_area}]
step [format "%d constant pins, %.0f um2 of tie cells to add" $tie_loads $tie_area]
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width [snap [expr {$core_height * $aspect_ratio}] $site_width]
set margin_x [expr {round($die_margin / $site_width) * $site_width}]
set margin_y [expr {round($die_margin / $row_height) * $row_height}]
step [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 by 0.42) rather than
# the platform's, which misses it and slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro rows, north to south
# Each row gives its orientation, its offsets from the west and east core
# edges, and its macros as {anchor unit master name-hint}, west to east.
# Macros bring their pins to the bottom edge, so R0 faces south and MX north.
set rows [list \
    [list R0 0 0 {
        {west u_filterbank RM_IHPSG13_2P_256x16_c2_bm_bist *}
        {west u_filterbank RM_IHPSG13_2P_256x16_c2_bm_bist *}
        {west u_filterbank RM_IHPSG13_2P_256x16_c2_bm_bist *}
        {west u_fft RM_IHPSG13_1P_64x64_c2_bm_bist *first*}
    }] \
    [list MX 0 $turn_gap {
        {west u_filterbank RM_IHPSG13_1P_256x48_c2_bm_bist *}
        {east u_fft RM_IHPSG13_1P_64x64_c2_bm_bist *}
    }] \
    [list R0 0 $turn_gap {
        {east u_reorder RM_IHPSG13_1P_256x32_c2_bm_bist *1*}
        {east u_reorder RM_IHPSG13_1P_256x32_c2_bm_bist *}
    }] \
    [list MX $turn_gap 0 {
        {west u_accumulator RM_IHPSG13_2P_256x32_c2_bm_bist *}
        {west u_accumulator RM_IHPSG13_2P_256x16_c2_bm_bist *}
    }] \
    [list R0 $turn_gap 0 {
        {west u_ranking RM_IHPSG13_1P_256x64_c2_bm_bist *}
        {west u_ranking RM_IHPSG13_1P_256x64_c2_bm_bist *}
    }] \
    [list MX 0 0 {
        {west u_ranking RM_IHPSG13_1P_256x64_c2_bm_bist *}
        {west u_band RM_IHPSG13_1P_256x16_c2_bm_bist *}
        {east u_link_bridge RM_IHPSG13_2P_256x32_c2_bm_bist *}
    }] \
]

# Share of the free height given to the north, middle and south bands
set band_share {0.40 0.26 0.34}

# Pick the next unplaced macro of a unit and master, preferring the hint
set placed {}
proc take_macro {unit master hint} {
    set candidates {}
    foreach inst [macro_instances] {
        set name [plain_name $inst]
        if {$name in $::placed} continue
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $unit/* $name]} continue
        lappend candidates $name
    }
    if {![llength $candidates]} {
        error "no unplaced $master under $unit"
    }
    set chosen [lindex [lsort -dictionary $candidates] 0]
    foreach name [lsort -dictionary $candidates] {
        if {[string match $unit/$hint $name]} {
            set chosen $name
            break
        }
    }
    lappend ::placed $chosen
    foreach inst [macro_instances] {
        if {[plain_name $inst] eq $chosen} {
            return $inst
        }
    }
}

# Resolve the macros and each row's height
set row_insts {}
set row_heights {}
foreach row $rows {
    set insts {}
    set height 0.0
    foreach entry [lindex $row 3] {
        lassign $entry anchor unit master hint
        set inst [take_macro $unit $master $hint]
        lappend insts [list $anchor $inst]
        set height [expr {max($height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
    lappend row_insts $insts
    lappend row_heights $height
}
if {[llength [macro_instances]] != $macro_count || [llength $placed] != $macro_count} {
    error "[llength [macro_instances]] macros found and [llength $placed] placed, $macro_count expected"
}

# Split the free height between the bands
set free [expr {$core_height - [tcl::mathop::+ {*}$row_heights] - 2 * $macro_spacing}]
lassign [lmap share $band_share {expr {$share * $free}}] north_band middle_band south_band
lassign $row_heights h1 h2 h3 h4 h5 h6
set spine_1 [expr {$core_top - $h1 - $north_band - $h2 - $macro_spacing / 2}]
set spine_2 [expr {$spine_1 - $macro_spacing / 2 - $h3 - $middle_band - $h4 - $macro_spacing / 2}]

# Edge rows lie flush with the core, spine rows back to back on their line
set row_edge [list \
    [list top $core_top] \
    [list bottom [expr {$spine_1 + $macro_spacing / 2}]] \
    [list top [expr {$spine_1 - $macro_spacing / 2}]] \
    [list bottom [expr {$spine_2 + $macro_spacing / 2}]] \
    [list top [expr {$spine_2 - $macro_spacing / 2}]] \
    [list bottom $core_bottom] \
]

# Place the macros
set placements {}
foreach row $rows insts $row_insts edge $row_edge {
    lassign $row orient west_gap east_gap
    lassign $edge side edge_y
    set west_x [expr {$core_left + $west_gap}]
    set east_x [expr {$core_right - $east_gap}]
    set east_insts {}
    foreach pair $insts {
        lassign $pair anchor inst
        if {$anchor eq "east"} {
            set east_insts [linsert $east_insts 0 $inst]
            continue
        }
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        lappend placements [list $inst $west_x $orient $side $edge_y ceil]
        set west_x [expr {$west_x + $width + $macro_spacing}]
    }
    foreach inst $east_insts {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set east_x [expr {$east_x - $width}]
        lappend placements [list $inst $east_x $orient $side $edge_y floor]
        set east_x [expr {$east_x - $macro_spacing}]
    }
    if {$west_x - $macro_spacing > $east_x + $macro_spacing + 1e-3} {
        error "macro row $orient at [format %.1f $edge_y] is wider than the core"
    }
    set row_open [list [expr {$west_x - $macro_spacing}] [expr {$east_x + $macro_spacing}]]
}
foreach placement $placements {
    lassign $placement inst x orient side edge_y rounding
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$side eq "top"} {
        set y [expr {floor(($edge_y - $height) / 0.42) * 0.42}]
    } else {
        set y [expr {ceil($edge_y / 0.42 - 1e-6) * 0.42}]
    }
    if {$rounding eq "ceil"} {
        set x [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
    } else {
        set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    step [format "macro %-55s %s %8.2f %8.2f" [plain_name $inst] $orient $x $y]
}

# Keep cells off the macros, with a wider channel in front of the pins
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $macro_halo * $dbu}]
    set x2 [expr {[$box xMax] + $macro_halo * $dbu}]
    set y1 [expr {[$box yMin] - $macro_halo * $dbu}]
    set y2 [expr {[$box yMax] + $macro_halo * $dbu}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $pin_channel * $dbu}]
    } else {
        set y2 [expr {[$box yMax] + $pin_channel * $dbu}]
    }
    set core [$block getCoreArea]
    odb::dbBlockage_create $block \
        [expr {max(int($x1), [$core xMin])}] [expr {max(int($y1), [$core yMin])}] \
        [expr {min(int($x2), [$core xMax])}] [expr {min(int($y2), [$core yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_channel

# Edge ranges of the bands for the pins
set north_band_low [expr {$spine_1 + $macro_spacing / 2 + $h2 + $pin_channel}]
set north_band_high [expr {$core_top - $h1 - $pin_channel}]
set south_band_low [expr {$core_bottom + $h6 + $pin_channel}]
set south_band_high [expr {$spine_2 - $macro_spacing / 2 - $h5 - $pin_channel}]

# South pins go in the open stretch of the south edge row
lassign $row_open south_open_low south_open_high
set south_open_low [expr {$south_open_low + $macro_halo}]
set south_open_high [expr {$south_open_high - $macro_halo}]

# I/O pins
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
proc edge_range {low high} {
    return [format "%.2f-%.2f" $low $high]
}

set west_pins [concat core_clk core_rst_n adc_valid [bus adc_h 8] [bus adc_v 8]]
set east_pins [concat link_clk link_rst_n cmd_valid cmd_ready cmd_last [bus cmd_data 32] \
    tlm_valid tlm_ready tlm_last [bus tlm_data 32]]
set south_pins [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]

set_io_pin_constraint -region left:[edge_range $north_band_low $north_band_high] -pin_names $west_pins
set_io_pin_constraint -region right:[edge_range $south_band_low $south_band_high] -pin_names $east_pins
set_io_pin_constraint -region bottom:[edge_range $south_open_low $south_open_high] -pin_names $south_pins
foreach group [list [bus adc_h 8] [bus adc_v 8] [bus cmd_data 32] [bus tlm_data 32] [bus scan_in 16] [bus scan_out 16]] {
    set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 10
