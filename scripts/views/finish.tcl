# Chain file, clock table and arc table of the hand-off

set design greylock_dbe
set out_dir $::env(VIEWS_OUT)
set work_dir $::env(VIEWS_WORK)

proc read_file {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# Shift timing from the block's shift constraints
# The tester's times do not depend on the corner, so the slow corner's file
# is read.
set sdc [read_file $out_dir/$design.shift.slow.sdc]
if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $sdc -> period]} {
    error "no core_clk period in $design.shift.slow.sdc"
}
set rises {}
for {set group 0} {$group < 4} {incr group} {
    if {![regexp "create_generated_clock -name shift_clk$group \[^\\n\]*-edges \\{(\\d+) \\d+ (\\d+)\\}" $sdc -> first next]} {
        error "no shift_clk$group in $design.shift.slow.sdc"
    }
    lappend rises [expr {($first - 1) * $period / 2}]
    set frame [expr {($next - $first) * $period / 2}]
}
foreach {name command side port} {
    input_max set_input_delay -max {scan_in[0]}
    input_min set_input_delay -min {scan_in[0]}
    output_max set_output_delay -max {scan_out[0]}
    output_min set_output_delay -min {scan_out[0]}
} {
    foreach line [split $sdc \n] {
        if {[regexp "^$command (\[0-9.\]+) " $line -> value] && [string first " $side " $line] >= 0
                && [string first "\{$port\}" $line] >= 0} {
            set $name $value
        }
    }
    if {![info exists $name]} {
        error "no $command $side on $port in $design.shift.slow.sdc"
    }
}

# Clock figures of every mode and corner
set insertion [dict create]
set rows {}
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        set text [read_file $work_dir/clocks.$mode.$corner.txt]
        foreach line [split $text \n] {
            if {[regexp {^mean (\S+) (\S+) (\S+) ([-0-9.]+)$} $line -> - - clock mean]} {
                dict set insertion $mode $corner $clock $mean
                dict set rows "$mode $corner $clock" [list mean $mean]
            }
        }
        set clock ""
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set edge ""
            } elseif {[regexp {^rise -> rise} $line]} {
                set edge rise
            } elseif {[regexp {^fall -> fall} $line]} {
                set edge fall
            } elseif {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> low high]} {
                dict set rows "$mode $corner $clock" low $low
                dict set rows "$mode $corner $clock" high $high
            } elseif {[regexp {^\s*([-0-9.]+)\s+setup skew} $line -> skew]} {
                dict set rows "$mode $corner $clock" skew $skew
            }
        }
    }
}
set out [open $out_dir/clocks.txt w]
puts $out "# Greylock-DBE clock insertion delay and skew, ns, from the routed block with each corner's"
puts $out "# parasitics and the hand-off constraints. Mean over the flops that the clock reaches directly (the"
puts $out "# reference of the port budgets), range over every clocked pin (the SRAM clock pins are the early end),"
puts $out "# skew as report_clock_skew gives it (the 0.2 or 0.5 ns uncertainty included). In shift, the range"
puts $out "# takes core_clk through the root gates to every group, as the shift models do, and the skew is"
puts $out "# that of each group clock."
puts $out [format "%-8s %-5s %-11s %7s %7s %7s %7s" mode corner clock mean min max skew]
dict for {key entry} $rows {
    lassign $key mode corner clock
    set values {}
    foreach field {mean low high skew} {
        lappend values [expr {[dict exists $entry $field] ? [dict get $entry $field] : "-"}]
    }
    puts $out [format "%-8s %-5s %-11s %7s %7s %7s %7s" $mode $corner $clock {*}$values]
}
close $out

# Chain file with the tester's timing in shift
set slow [dict get $insertion shift slow core_clk]
set fast [dict get $insertion shift fast core_clk]
set strobe [expr {$period - $output_max}]
set out [open $out_dir/chains.txt w]
puts $out "# Greylock-DBE scan chains, traced through the routed netlist"
puts $out "#"
puts $out "# Shift mode: test_mode and scan_en high, core_rst_n and link_rst_n high, link_clk unused."
puts $out [format "# The tester drives core_clk with a period of %.1f ns (%.1f MHz). The test clock controller" $period [expr {1000.0 / $period}]]
puts $out "# counts tester edges from the release of core_rst_n, which the tester releases with core_clk"
puts $out "# held low, and passes one rising edge in four to each scan group: the first rising edge after"
puts $out "# the release is edge 0, and group g takes the edges n with n mod 4 = g. Each group shifts once"
puts $out [format "# in a frame of %.1f ns:" $frame]
for {set group 0} {$group < 4} {incr group} {
    puts $out [format "#   group %d, chains %2d to %2d: edges %d, %d, %d, ..., %4.1f ns into the frame" \
        $group [expr {4 * $group}] [expr {4 * $group + 3}] $group [expr {$group + 4}] [expr {$group + 8}] [lindex $rises $group]]
}
puts $out [format "# scan_in of a chain must be stable from %.1f ns after the tester edge before its group's edge" $input_max]
puts $out [format "# until that edge; it may change from %.1f ns after its group's edge." $input_min]
puts $out [format "# scan_out of a chain changes only after its group's edge. Strobe it from %.1f ns after that edge" $strobe]
puts $out [format "# until the group's next edge, %.1f ns later." $frame]
puts $out "# These times count from the tester edge as it reaches the block's core_clk flops, their mean"
puts $out [format "# insertion delay being %.2f ns at the slow corner and %.2f ns at the fast corner." $slow $fast]
puts $out "# Every chain moves one bit a frame, so loading the longest chain takes as many frames as it has flops."
puts $out "#"
puts $out "# Each chain line gives the chain, its group, its ports and its flop count. The element lines list"
puts $out "# the chain from scan_in to scan_out: instance, cell, and core or link for the clock branch of a"
puts $out "# flop, or lockup for a lockup latch (clocked by the launching flop's clock, not counted in the length)."
puts -nonewline $out [read_file $work_dir/chains.body.txt]
close $out

# Arc table
set out [open $out_dir/arcs.txt w]
puts $out "# Greylock-DBE timing models against the routed block, ns. Block: OpenSTA on the final database with"
puts $out "# the corner's SPEF. Model: OpenSTA on the Liberty model in a top netlist. Both with the hand-off"
puts $out "# constraints' clocks and loads, zero port delays and no uncertainty or derate. Setup and hold are"
puts $out "# at the port against the clock edge at its pin, output is clock to output at the constraints' load."
puts $out "# The worst bit by the block is shown; the last figure is the largest difference over every bit."
puts $out [format "%-8s %-5s %-16s %-9s %-13s %8s %8s %8s %8s  %s" mode corner arc clock port block model diff bus_diff verdict]
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        puts -nonewline $out [read_file $work_dir/arcs.$mode.$corner.txt]
    }
}
close $out
puts "views: chains.txt, clocks.txt, arcs.txt"
