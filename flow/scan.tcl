# Scan stitching stage

source [file join [file dirname [info script]] lib.tcl]
begin_stage scan

load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_dir $build_dir/scan
file mkdir $scan_dir

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name the scan group and branch of a clock net
# A flop belongs to the group of the root gate that its clock comes from,
# through clock gates and buffers. Link-domain flops come through the clock
# mux and take group 3 in test modes, on a branch of their own.
proc clock_source {net} {
    if {[info exists ::clock_memo($net)]} {
        return $::clock_memo($net)
    }
    set result {none raw}
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set name [plain_name $inst]
        set cell [[$inst getMaster] getName]
        if {[regexp {u_test_clock_control/g_root\[(\d)\]\.u_root_gate} $name -> group]} {
            set result [list $group core]
        } elseif {[string match u_link_clock_mux/* $name]} {
            set result {3 link}
        } elseif {[string match sg13g2_*lgcp* $cell]} {
            set result [clock_source [net_of $inst CLK]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            set result [clock_source [net_of $inst A]]
        }
    }
    set ::clock_memo($net) $result
    return $result
}

# Put plain flops back where scan is not wanted
# The phase counter and the reset synchronizers stay out of the chains, so
# their scan flops are swapped back to the plain flop with the same pins.
step "unscanned flops"
set unscanned 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbpq_* $cell]} continue
    if {![regexp {u_test_clock_control/phase|reset_sync/(first|second)} $name]} continue
    set raw [$inst getName]
    set pins {}
    foreach pin {CLK D RESET_B Q} {
        lappend pins $pin [net_of $inst $pin]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [master [string map {sg13g2_sdf sg13g2_df} $cell]] $raw]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    incr unscanned
}
step "$unscanned flops left out of the chains"

# Root clock net of each group
set root_nets {}
foreach group {0 1 2 3} {
    set found ""
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        if {[string match "u_test_clock_control/g_root\\\[$group\\\].u_root_gate/*" [plain_name $inst]]} {
            set found [net_of $inst GCLK]
        }
    }
    if {$found eq "" || $found eq "NULL"} {
        error "no root clock gate for group $group"
    }
    lappend root_nets $found
}

# Copy of a clock net's driver for another group
# A root net maps to the other group's root net. A clock gate or buffer is
# copied with its enable and other inputs shared, and its clock input taken
# from the copy one level up.
proc group_copy {net group} {
    set root [lsearch -exact $::root_nets $net]
    if {$root >= 0} {
        return [lindex $::root_nets $group]
    }
    if {[info exists ::copy_memo($net,$group)]} {
        return $::copy_memo($net,$group)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $cell]} {
        set clock_pin CLK
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set clock_pin A
    } else {
        error "cannot copy clock driver [plain_name $inst] ($cell)"
    }
    set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] "[$inst getName]_group$group"]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] "[$net getName]_group$group"]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {$iterm eq $driver} {
            [$copy findITerm $pin] connect $output
        } elseif {$pin eq $clock_pin} {
            [$copy findITerm $pin] connect [group_copy $pin_net $group]
        } else {
            [$copy findITerm $pin] connect $pin_net
        }
    }
    lappend ::group_copies $copy
    set ::copy_memo($net,$group) $output
    return $output
}

# Regroup the scan flops by location
# The four groups take equal shares of the flops along one serpentine of
# 15 um columns, up one and down the next from west to east, so that each
# group fills a contiguous region and its four chains come out equal. A
# flop leaves its unit's group clock for the clock of its region, and a
# clock gate whose flops fall in several regions is copied onto each
# region's root. The link branch stays whole in group 3, the eastmost
# region, because the clock mux takes group 3's clock in the test modes.
step "regroup flops by location"
set column_width [expr {15.0 * $dbu}]
set keyed {}
set link_count 0
set total 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    incr total
    lassign [clock_source [net_of $inst CLK]] group branch
    if {$group eq "none"} {
        error "[plain_name $inst] has no group clock"
    }
    if {$branch eq "link"} {
        incr link_count
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst $group]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set group_copies {}
set moved 0
set emptied [dict create]
set position 0
foreach entry $ordered {
    lassign $entry column along inst group
    set target [expr {min(3, 4 * $position / $total)}]
    incr position
    if {$target == $group} continue
    set clock [net_of $inst CLK]
    [$inst findITerm CLK] connect [group_copy $clock $target]
    dict set emptied $clock 1
    incr moved
}

# Remove clock gates left with no flops
set removed 0
foreach net [dict keys $emptied] {
    if {[lsearch -exact $root_nets $net] >= 0} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy [[driver_of $net] getInst]
    odb::dbNet_destroy $net
    incr removed
}

# Set each copied clock gate at the middle of its flops
foreach copy $group_copies {
    set xs {}
    set ys {}
    foreach iterm [[net_of $copy [expr {[string match *lgcp* [[$copy getMaster] getName]] ? "GCLK" : "X"}]] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
}

# Give each clock gate that shares its enable with copies a buffer of its own
# The copies sit in different regions, so the shared enable net spans the
# die. Unbuffered, it broke the slew limit by 1 ns (run 8), and the resizer
# could not rebuffer it. A buffer beside each gate leaves the driver a few
# loads that the repair below can place and size.
set enables [dict create]
foreach copy $group_copies {
    if {![string match *lgcp* [[$copy getMaster] getName]]} continue
    dict set enables [[$copy findITerm GATE] getNet] 1
}
set enable_buffers 0
foreach net [dict keys $enables] {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "GATE"} continue
        set gate [$load getInst]
        if {![string match *lgcp* [[$gate getMaster] getName]]} continue
        set buffer [odb::dbInst_create $block [master sg13g2_buf_2] "[$gate getName]_enable_buffer"]
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block "[$gate getName]_enable"]
        $load disconnect
        $load connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        incr enable_buffers
    }
}
step "$enable_buffers enable buffers on [dict size $enables] shared clock gate enables"
array unset ::clock_memo
step "$total scan flops, $link_count on the link branch, $moved moved, [llength $group_copies] clock drivers copied, $removed left empty and removed"

# Sort the scan flops into groups and branches
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    lassign [clock_source [net_of $inst CLK]] group branch
    if {$group eq "none"} {
        error "[plain_name $inst] has no group clock"
    }
    set ::flop_branch($inst) $branch
    dict lappend flops $group $inst
}

# Mark synchronizer first stages
# A flop whose data comes straight from a flop of the other branch is the
# first stage of a synchronizer, and a chain must never end on one.
set first_stages [dict create]
dict for {group members} $flops {
    foreach inst $members {
        set driver [driver_of [net_of $inst D]]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[info exists ::flop_branch($source)] && $::flop_branch($source) ne $::flop_branch($inst)} {
            dict set first_stages $inst 1
        }
    }
}
step "[dict size $first_stages] synchronizer first stages"

# Order each group in columns, up one and down the next, and cut it in four
set column_width [expr {15.0 * $dbu}]
set chains {}
foreach group {0 1 2 3} {
    set keyed {}
    foreach inst [dict get $flops $group] {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set count [llength $ordered]
    for {set part 0} {$part < 4} {incr part} {
        set first [expr {$part * $count / 4}]
        set last [expr {($part + 1) * $count / 4 - 1}]
        lappend chains [lrange $ordered $first $last]
    }
    step "group $group: $count flops"
}

# Keep each branch together in a chain, with the link flops between two
# halves of the core flops
# A chain then begins and ends on core flops, so no scan port meets a
# link-domain flop, and each change of branch gets a lockup latch.
set chains [lmap chain $chains {
    set core {}
    set link {}
    foreach inst $chain {
        lappend $::flop_branch($inst) $inst
    }
    if {![llength $link]} {
        set chain
    } elseif {[llength $core] < 2} {
        error "a chain holds [llength $link] link flops and only [llength $core] core flops"
    } else {
        set half [expr {[llength $core] / 2}]
        concat [lrange $core 0 [expr {$half - 1}]] $link [lrange $core $half end]
    }
}]

# Keep synchronizer first stages off the end of a chain and off a lockup
# latch input, by swapping with an earlier flop of the same branch
proc exposed {chain position} {
    set inst [lindex $chain $position]
    if {$position == [llength $chain] - 1} {
        return 1
    }
    return [expr {$::flop_branch($inst) ne $::flop_branch([lindex $chain [expr {$position + 1}]])}]
}
set chains [lmap chain $chains {
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set inst [lindex $chain $position]
        if {![exposed $chain $position] || ![dict exists $first_stages $inst]} continue
        for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $chain $other]
            if {$::flop_branch($candidate) eq $::flop_branch($inst) && ![dict exists $first_stages $candidate]} {
                lset chain $position $candidate
                lset chain $other $inst
                break
            }
        }
    }
    set chain
}]

proc output_net {inst pin} {
    set net [net_of $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_[string tolower $pin]_scan"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc add_cell {cell name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 5000, ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

# Stitch the chains
# A lockup latch, open while the launching clock is low, goes wherever a
# chain passes between the link branch and the core branch of group 3,
# because the two trees are balanced apart and their skew is not bounded.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [net_of $port_buffer X]
set latches 0
set chain_file [open $scan_dir/chains.txt w]
set index 0
foreach chain $chains {
    set group [expr {$index / 4}]
    set input_buffer [add_cell sg13g2_buf_4 scan_in_buffer$index [port_location scan_in\[$index\]]]
    [$input_buffer findITerm A] connect [[$block findBTerm scan_in\[$index\]] getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$input_buffer findITerm X] connect $previous
    set previous_inst ""
    set elements {}
    foreach inst $chain {
        if {$previous_inst ne "" && $::flop_branch($previous_inst) ne $::flop_branch($inst)} {
            set latch [add_cell sg13g2_dllrq_1 scan_lockup_$latches [$previous_inst getLocation]]
            set tie [add_cell sg13g2_tiehi scan_lockup_tie_$latches [$previous_inst getLocation]]
            set high [odb::dbNet_create $block scan_lockup_high_$latches]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [net_of $previous_inst CLK]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_out_$latches]
            [$latch findITerm Q] connect $previous
            lappend elements "[plain_name $latch] sg13g2_dllrq_1 lockup"
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net $inst Q]
        set previous_inst $inst
        lappend elements "[plain_name $inst] [[$inst getMaster] getName] $::flop_branch($inst)"
    }

    # Give scan_out its own net and port buffer
    # Synthesis drives all 16 outputs from one tie net, which is removed
    # once the last port leaves it.
    set port [$block findBTerm scan_out\[$index\]]
    set tie_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block scan_out_$index]
    $port connect $port_net
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength [$tie_net getBTerms]] && ![llength $loads]} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    set output_buffer [add_cell sg13g2_buf_4 scan_out_buffer$index [port_location scan_out\[$index\]]]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm X] connect $port_net

    puts $chain_file "chain $index group $group scan_in\[$index\] scan_out\[$index\] length [llength $chain]"
    foreach element $elements {
        puts $chain_file "  $element"
    }
    lappend lengths($group) [llength $chain]
    incr index
}
close $chain_file
step "$latches lockup latches"

# Chain lengths by group
set out [open $report_dir/scan.chains.txt w]
puts $out [format "%-6s %6s  %s" group flops "chain lengths"]
foreach group {0 1 2 3} {
    puts $out [format "%-6s %6d  %s" $group [tcl::mathop::+ {*}$lengths($group)] $lengths($group)]
}
close $out

# Pin order for the chip's DFT
set out [open $scan_dir/pin_order.txt w]
puts $out [format "%-6s %-12s %-13s %-6s %6s %10s %10s" chain scan_in scan_out group length in_x_um out_x_um]
for {set index 0} {$index < 16} {incr index} {
    set in_x [expr {[lindex [port_location scan_in\[$index\]] 0] / double($dbu)}]
    set out_x [expr {[lindex [port_location scan_out\[$index\]] 0] / double($dbu)}]
    puts $out [format "%-6d %-12s %-13s %-6d %6d %10.2f %10.2f" $index scan_in\[$index\] scan_out\[$index\] \
        [expr {$index / 4}] [llength [lindex $chains $index]] $in_x $out_x]
}
close $out

# Buffer the scan nets and legalize
# repair_design leaves nets under case analysis alone, so scan_en is freed
# for it. Its unbuffered load would otherwise reach the macro enables as a
# slew of many nanoseconds through the gates that force them off in shift.
step "repair design"
global_connect
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage
save_stage
end_stage
