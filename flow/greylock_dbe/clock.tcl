# Greylock-DBE clock tree

# Tree settings
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# kept to 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
# At 400 um between branching buffers the top of the tree drove 32 loads on
# some gated clocks, against the kit's fanout limit of 8, and left clock
# pin slews of 320 ps. At 200 um every branch stays within the limit.
set clock_buffer_distance 200
set clock_fanout_limit 8

# Macro clock branch
# The macro clock pins leave the register tree and join it again on an
# earlier branch, about 1 ns ahead of the registers at the slow corner, so
# that the macro input hold needs no buffers.
set macro_clock_lead 1.0
set macro_clock_buffer sg13g2_buf_8
set macro_clock_pins {A_CLK B_CLK}

proc macro_clock_terms {} {
    set found {}
    foreach inst [macro_instances] {
        foreach pin $::macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Take the macro clock pins off their nets before the tree is built
proc detach_macro_clocks {} {
    set detached {}
    foreach iterm [macro_clock_terms] {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    return $detached
}

# Clock buffers below a root net, with their depth
proc tree_buffers {net {depth 1}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[string match macro_clock_buffer* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend found [list $inst $depth]
        lappend found {*}[tree_buffers $output [expr {$depth + 1}]]
    }
    return $found
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc arrival_ns {pin} {
    return [expr {[get_property $pin arrival_max_rise] + 0.0}]
}

# Mean clock arrival at the registers below a root net
proc register_arrival {net} {
    set total 0.0
    set count 0
    foreach entry [tree_buffers $net] {
        set output [[[lindex $entry 0] findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            set total [expr {$total + [arrival_ns [get_pins [plain_name $inst]/CLK]]}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Pick the branch below a root net that best meets a target arrival
# The cost adds the distance from the branch to the pin, at 1 ns a
# millimetre, so that a branch across the die is never picked for a small
# gain in time.
proc best_branch {net target pin_x pin_y {early 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 1e9
    foreach entry [concat [list [list "" 0]] [tree_buffers $net]] {
        lassign $entry buffer depth
        if {$buffer eq ""} {
            set branch $net
            set driver_pin [driver_pin $net]
        } else {
            set branch [[$buffer findITerm X] getNet]
            set driver_pin [get_pins [plain_name $buffer]/X]
        }
        if {[load_count $branch] >= $::clock_fanout_limit} continue
        lassign [location_of $branch] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) / 1000.0}]
        set arrival [arrival_ns $driver_pin]
        if {$early && $arrival > $target} continue
        set cost [expr {abs($arrival - $target) + $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $branch $arrival]
        }
    }
    return $best
}

# Hang each macro on a buffer fed from the branch that best meets the lead
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    set out [open $::report_dir/cts.macro_clocks.txt w]
    puts $out [format "%-58s %-6s %-28s %8s %8s" macro pin branch branch_ns target_ns]
    set by_macro [dict create]
    foreach pair $detached {
        lassign $pair iterm net
        dict lappend by_macro [list [$iterm getInst] $net] $pair
    }
    dict for {key pairs} $by_macro {
        lassign $key inst net
        if {![info exists target($net)]} {
            set target($net) [expr {[register_arrival $net] - $::macro_clock_lead}]
        }
        lassign [center [lindex $pairs 0 0]] pin_x pin_y
        lassign [best_branch $net $target($net) $pin_x $pin_y] branch arrival
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] macro_clock_buffer_$index]
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block macro_clock_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm X] connect $leaf
        foreach pair $pairs {
            [lindex $pair 0] connect $leaf
            puts $out [format "%-58s %-6s %-28s %8.3f %8.3f" [plain_name $inst] [[[lindex $pair 0] getMTerm] getName] \
                [$branch getName] $arrival $target($net)]
        }
        incr index
    }
    close $out
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
        }
    }
    return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center $iterm]
        }
    }
    return {0 0}
}

# Link branch in the test modes
# The clock mux takes group 3's clock on its test input. Hung on a leaf of
# group 3's tree, the link flops were clocked 4 ns after the core flops in
# shift and capture. The test input leaves the tree before it is built and
# joins it again on the branch that brings the link flops to the core
# flops' mean arrival, less the link tree below the mux.
set link_mux_test_pin A1
set link_mux_buffer sg13g2_buf_8
set link_pad_delay 0.08

proc link_mux {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_link_clock_mux/* [plain_name $inst]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no link clock mux"
}

proc detach_link_test_clock {} {
    set iterm [[link_mux] findITerm $::link_mux_test_pin]
    set net [$iterm getNet]
    $iterm disconnect
    return [list $iterm $net]
}

proc attach_link_test_clock {detached} {
    lassign $detached iterm net
    set mux [link_mux]
    set mux_input [get_pins [plain_name $mux]/A0]
    set test_input [get_pins [plain_name $mux]/$::link_mux_test_pin]

    # Link tree below the mux, from the functional link clock
    set total 0.0
    set count 0
    foreach inst [link_flops] {
        set total [expr {$total + [arrival_ns [get_pins [plain_name $inst]/CLK]]}]
        incr count
    }
    if {!$count} {
        error "no link flops below the clock mux"
    }
    set below [expr {$total / $count - [arrival_ns $mux_input]}]

    # Aim the test input at the mean of every core flop, which the test
    # modes' port budgets count from. Run 8 hung it on a branch 0.23 ns
    # past its target and left out the buffer's own delay, so the link
    # flops missed capture hold by 0.26 ns. The branch is now taken early
    # and the gap is filled with buffers one at a time.
    set mean [core_flop_arrival]
    set target [expr {$mean - $below}]
    lassign [center $iterm] pin_x pin_y
    lassign [best_branch $net [expr {$target - $::link_pad_delay}] $pin_x $pin_y 1] branch arrival
    set block [ord::get_db_block]
    set leaf [odb::dbNet_create $block link_test_clock]
    $leaf setSigType CLOCK
    $iterm connect $leaf
    set source $branch
    set pads 0
    set retried 0
    while 1 {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::link_mux_buffer] link_test_clock_buffer$pads]
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $leaf
        estimate_parasitics -placement
        set reached [arrival_ns $test_input]

        # Take an earlier branch once the first buffer's own delay is known
        # and keep whichever branch comes nearer the target
        if {!$pads && !$retried && $reached > $target + $::link_pad_delay / 2} {
            set retried 1
            set first [list $branch $arrival $reached]
            lassign [best_branch $net [expr {$target - ($reached - $arrival)}] $pin_x $pin_y 1] branch arrival
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $branch
            estimate_parasitics -placement
            set reached [arrival_ns $test_input]
            if {abs($reached - $target) > abs([lindex $first 2] - $target)} {
                lassign $first branch arrival reached
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $branch
                estimate_parasitics -placement
            }
        }
        if {$reached >= $target - $::link_pad_delay / 2 || $pads >= 8} break
        set source [odb::dbNet_create $block link_test_clock_pad$pads]
        $source setSigType CLOCK
        [$buffer findITerm X] disconnect
        [$buffer findITerm X] connect $source
        incr pads
    }
    set out [open $::report_dir/cts.link_test_clock.txt w]
    puts $out [format "link flops %d, tree below the mux %.3f ns, core flop mean %.3f ns, target at the test input %.3f ns" \
        $count $below $mean $target]
    puts $out [format "branch %s at %.3f ns, %d pad buffers, test input at %.3f ns, link flops at %.3f ns against %.3f ns" \
        [$branch getName] $arrival $pads $reached [expr {$reached + $below}] $mean]
    close $out
}

# Flops clocked through the link clock mux
proc link_flops {} {
    set found {}
    foreach load [[[[link_mux] findITerm X] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        foreach entry [concat [list [list [$load getInst] 0]] [tree_buffers_below [$load getInst]]] {
            set inst [lindex $entry 0]
            if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Mean clock arrival of the core_clk flops, as the port budgets take it
proc core_flop_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        set total [expr {$total + [arrival_ns $pin]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Flops below an instance's output, through clock buffers and gates
# Only buffers and clock gates are followed, so that a macro's clock pin
# does not lead on into its read data. Run 7 counted 526 link flops this
# way, against 434.
proc tree_buffers_below {inst} {
    set found {}
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate|.*lgcp|mux2)} $cell]} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lappend found [list [$load getInst] 0]
            lappend found {*}[tree_buffers_below [$load getInst]]
        }
    }
    return $found
}

# Clock fanout bound
# The tree builder left the top buffer of 16 gated trees driving 16 or 32
# branch buffers (run 8), against the kit's fanout limit of 8. Each such
# net is split by location into groups of at most 8 loads under buffers of
# the driver's size, so that every load of the net gains the same stage.
proc split_clock_fanout {} {
    set split 0
    set added 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set loads [clock_loads $net]
        if {[clock_driver $net] eq "" || [llength $loads] <= $::clock_fanout_limit} continue
        incr added [split_clock_net $net [expr {([llength $loads] + $::clock_fanout_limit - 1) / $::clock_fanout_limit}]]
        incr split
    }
    return [list $split $added]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Split a clock net's loads by location into parts, each under a buffer of
# the driver's size, and return the buffers added
proc split_clock_net {net parts} {
    set block [ord::get_db_block]
    set master [[[clock_driver $net] getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set keyed [lmap iterm [clock_loads $net] {list {*}[center $iterm] $iterm}]
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index $axis $keyed]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $keyed] / $parts}]
        set last [expr {($part + 1) * [llength $keyed] / $parts - 1}]
        set members [lrange $keyed $first $last]
        set xs [lmap entry $members {lindex $entry 0}]
        set ys [lmap entry $members {lindex $entry 1}]
        set name "clksplit_[incr ::clock_splits]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_clk"]
        $output setSigType CLOCK
        foreach entry $members {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $output
        }
        foreach pin [$buffer getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} continue
            if {[$pin isOutputSignal]} {
                $pin connect $output
            } else {
                $pin connect $net
            }
        }
    }
    return $parts
}
set clock_splits 0

# Clock-pin slew bound
# Some leaf nets of the tree reach flops a few hundred microns apart, and
# their clock pins read up to 0.23 ns of slew at the slow corner by the
# placement estimate (run 9), against the sign-off limit of 150 ps at the
# typical corner. Each such net is split in two by location, until no
# flop's clock pin is over the bound or three rounds have passed.
set clock_pin_slew 0.10

proc split_slow_clock_nets {} {
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set nets [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[get_property $pin slew_max] <= $::clock_pin_slew} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [clock_driver $net] ne "" && [llength [clock_loads $net]] > 1} {
                dict set nets $net 1
            }
        }
        if {![dict size $nets]} break
        foreach net [dict keys $nets] {
            incr added [split_clock_net $net 2]
        }
    }
    return $added
}

# Reset ports planned against the tree
# In the test modes the tester releases each reset at the mean arrival of
# the core flops, and the reset pins of the synchronizers and the phase
# counter take it straight from the port. Their clocks arrive later than
# the mean, so the port net gets delay cells until the reset reaches every
# such pin a margin after its clock, instead of leaving removal to the
# hold repair.
set reset_port_names {core_rst_n link_rst_n}
set reset_delay_cell sg13g2_dlygate4sd3_1
set reset_removal_margin 0.35

proc reset_lag {pins mean} {
    set worst -1e9
    set link [dict create]
    foreach inst [link_flops] {
        dict set link $inst 1
    }
    set mux [link_mux]
    set test_offset [expr {[arrival_ns [get_pins [plain_name $mux]/$::link_mux_test_pin]] - [arrival_ns [get_pins [plain_name $mux]/A0]]}]
    foreach iterm $pins {
        set inst [$iterm getInst]
        set clock [arrival_ns [get_pins [plain_name $inst]/CLK]]
        if {[dict exists $link $inst]} {
            set clock [expr {$clock + $test_offset}]
        }
        set reset [expr {[arrival_ns [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]]}]
        set worst [expr {max($worst, $clock - $mean - $reset)}]
    }
    return $worst
}

# Flop pins that a net reaches through buffers alone
proc flop_pins_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_*df* $cell]} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* $cell]} {
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[flop_pins_below $output]
            }
        }
    }
    return $found
}

proc plan_reset_ports {} {
    set block [ord::get_db_block]
    set mean [core_flop_arrival]
    set out [open $::report_dir/cts.reset_ports.txt w]
    foreach port $::reset_port_names {
        set port_net [[$block findBTerm $port] getNet]
        set buffer ""
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || [[$buffer findITerm X] getNet] eq "NULL"} {
            error "$port drives no buffer"
        }
        set net [[$buffer findITerm X] getNet]
        set pins [flop_pins_below $net]
        if {![llength $pins]} {
            error "$port reaches no flop through buffers"
        }
        set input [arrival_ns [get_pins [plain_name $buffer]/A]]
        set lag [expr {[reset_lag $pins $mean] + $input}]
        set before $lag
        set cells 0
        while {$lag + $::reset_removal_margin > 0 && $cells < 8} {
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_delay_cell] ${port}_delay$cells]
            $cell setLocation {*}[$buffer getLocation]
            $cell setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block ${port}_delayed$cells]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $delayed
            }
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $delayed
            set net $delayed
            set buffer $cell
            incr cells
            estimate_parasitics -placement
            set lag [expr {[reset_lag $pins $mean] + $input}]
        }
        puts $out [format "%-10s %2d reset pins, clock past reset %.3f ns before and %.3f ns after %d delay cells, margin %.2f ns" \
            $port [llength $pins] $before $lag $cells $::reset_removal_margin]
    }
    close $out
}

# Worst clock-pin slew behind each clock gate
proc report_gate_slews {file} {
    set out [open $file w]
    puts $out [format "%-70s %6s %9s  %s" gate flops slew_ns worst_pin]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set worst 0.0
        set worst_pin ""
        set flops 0
        foreach entry [tree_buffers_below $inst] {
            set load [lindex $entry 0]
            if {![string match sg13g2_*df* [[$load getMaster] getName]]} continue
            set pin [get_pins [plain_name $load]/CLK]
            set slew [get_property $pin slew_max]
            incr flops
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [plain_name $load]
            }
        }
        puts $out [format "%-70s %6d %9.3f  %s" [plain_name $inst] $flops $worst $worst_pin]
    }
    close $out
}

# Set each tie that has drifted from its load beside it again
# The test clock controller's root gates move in the scan and clock
# stages, and their ties stayed up to 870 um behind (run 7).
set tie_distance 20.0

proc pull_ties {} {
    set block [ord::get_db_block]
    set limit [expr {$::tie_distance * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::tie_cells [[$inst getMaster] getName]] < 0} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
            if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
            lassign [[lindex $loads 0] getInst] target
            lassign [$target getLocation] x y
            lassign [$inst getLocation] tie_x tie_y
            if {abs($x - $tie_x) + abs($y - $tie_y) <= $limit} continue
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}
