# Port arcs compared between the routed block and its models

# Clock of the link ports in each mode
proc link_clock {mode} {
    return [expr {$mode eq "func" ? "link_clk" : "core_clk"}]
}

# Arcs by name, port pattern, clock and kind
proc arc_list {mode} {
    set link [link_clock $mode]
    return [list \
        "cmd_data setup" {cmd_data[*]} $link setup \
        "cmd_data hold" {cmd_data[*]} $link hold \
        "tlm_data output" {tlm_data[*]} $link output \
        "scan_in setup" {scan_in[*]} core_clk setup]
}

# Zero port delays, no uncertainty and no derate on the measured ports
# The models carry no derate, so the block is measured without its 5% too.
proc set_arc_constraints {mode} {
    unset_timing_derate
    foreach clock [get_clocks *] {
        set_clock_uncertainty 0.0 $clock
    }
    foreach {arc pattern clock kind} [arc_list $mode] {
        if {$kind eq "output"} {
            set_output_delay 0.0 -clock $clock [get_ports $pattern]
        } else {
            set_input_delay 0.0 -clock $clock [get_ports $pattern]
        }
    }
}

# Worst figure of every bit, in the terms of the Liberty arcs: setup and
# hold at the port against the clock edge at its pin, and the clock to
# output delay
proc measure_arcs {mode file} {
    set out [open $file w]
    foreach {arc pattern clock kind} [arc_list $mode] {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            switch $kind {
                setup { set paths [find_timing_paths -from $port -path_delay max -group_path_count 1] }
                hold { set paths [find_timing_paths -from $port -path_delay min -group_path_count 1] }
                output { set paths [find_timing_paths -to $port -path_delay max -group_path_count 1] }
            }
            set slack ""
            foreach path $paths {
                set value [get_property $path slack]
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                }
            }
            if {$slack eq ""} {
                error "no $kind path at $name"
            }
            set figure [expr {$kind eq "hold" ? -$slack : $period - $slack}]
            puts $out [format "%s\t%s\t%s\t%.4f" $arc $clock $name $figure]
        }
    }
    close $out
}
