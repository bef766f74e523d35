# Diodes beside the pins of the SRAM macros
#
# The kit's antenna rules count the metal inside a macro, which the router's
# antenna check does not see: a macro's own wire can take about 40% of the
# ratio on an input before any route is added. A driver or diode protects a
# gate only from the metal layer that first joins it, so a long route into a
# macro input, or a Metal2 stub from a cell input up to a macro output's pin
# layer, is not protected by the driver's diffusion. Every macro input
# therefore gets a diode of its own beside it, and so does every cell input
# that a macro output drives.
#
# Macro pins face a channel that holds no cells, so a macro input's diode
# stands at the first free sites past that channel, in front of the pin.
# The procedures keep a diode that is already on the pin's net and within
# reach, so that a second call, or a call on an ECO's database that carries
# the release's diodes, adds only what is missing.

set macro_diode_master sg13g2_antennanp
# Farthest a pin's diode may stand from it, Manhattan distance in um: the
# macro pin channel plus a few rows
set macro_diode_reach 40.0
# Macro pins whose diode comes only after the clock tree: the tree stage
# takes the macro clock pins off their nets and builds their branch apart,
# and a diode left on the register tree's net crashed the tree builder
set macro_diode_late_pins {A_CLK B_CLK}

proc is_antenna_cell {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Pins that need a diode, as {iterm kind} in a fixed order: each macro input
# on a signal net ("macro input"), and each cell input on a net that a macro
# output drives ("macro load")
proc macro_diode_targets {block} {
    set targets {}
    foreach macro [macro_instances] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![is_signal_net $net]} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend targets [list $iterm "macro input"]
            } elseif {$direction eq "OUTPUT"} {
                set loads {}
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [is_antenna_cell $inst]} continue
                    if {![$load isInputSignal]} continue
                    lappend loads [list [plain_name $inst]/[[$load getMTerm] getName] $load]
                }
                foreach load [lsort -dictionary -index 0 $loads] {
                    lappend targets [list [lindex $load 1] "macro load"]
                }
            }
        }
    }
    return $targets
}

# The antenna cells on a net, with their pin centres
proc net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_antenna_cell [$iterm getInst]]} {
            lappend diodes [list [[$iterm getInst] getName] {*}[iterm_center $iterm]]
        }
    }
    return $diodes
}

# Match each target to the nearest unclaimed diode of its net within reach.
# Returns {matched missing}: matched as {target diode distance_um}, missing
# as the targets left without a diode.
proc match_macro_diodes {block targets} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::macro_diode_reach * $dbu}]
    set claimed [dict create]
    set matched {}
    set missing {}
    foreach target $targets {
        lassign $target iterm kind
        lassign [iterm_center $iterm] x y
        set best {}
        set best_distance {}
        foreach diode [net_diodes [$iterm getNet]] {
            lassign $diode name dx dy
            if {[dict exists $claimed $name]} continue
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance <= $reach && ($best eq {} || $distance < $best_distance)} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            lappend missing $target
        } else {
            dict set claimed $best 1
            lappend matched [list $target $best [expr {double($best_distance) / $dbu}]]
        }
    }
    return [list $matched $missing [dict keys $claimed]]
}

# Add a diode for each target in the list and connect it to the target's net.
# A macro input's diode starts just past the pin channel in front of the
# pin, and a load's diode on its cell; the caller legalizes them. Returns
# the new cells.
proc add_macro_diodes {block targets} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "no $::macro_diode_master in the cell library"
    }
    set width [$master getWidth]
    set index 0
    set added {}
    foreach target $targets {
        lassign $target iterm kind
        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        lassign [iterm_center $iterm] x y
        if {$kind eq "macro input"} {
            set macro [[$iterm getInst] getBBox]
            if {$y < ([$macro yMin] + [$macro yMax]) / 2} {
                set y [expr {[$macro yMin] - round(($::pin_channel + 3.78) * $dbu)}]
            } else {
                set y [expr {[$macro yMax] + round($::pin_channel * $dbu)}]
            }
        }
        $inst setLocation [expr {$x - $width / 2}] $y
        $inst setPlacementStatus PLACED
        set pin [$inst findITerm A]
        $pin connect [$iterm getNet]
        lappend added $inst
    }
    return $added
}

# Write every target with its diode and distance, and return the largest
# distance in um
proc write_macro_diodes {block file} {
    lassign [match_macro_diodes $block [macro_diode_targets $block]] matched missing
    set out [open $file w]
    puts $out "# pin, kind, net, diode, distance_um"
    set worst 0.0
    foreach entry $matched {
        lassign $entry target diode distance
        lassign $target iterm kind
        puts $out [format "%s/%s {%s} %s %s %.2f" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] \
            $kind [[$iterm getNet] getName] $diode $distance]
        set worst [expr {max($worst, $distance)}]
    }
    foreach target $missing {
        lassign $target iterm kind
        puts $out [format "%s/%s {%s} %s none -" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] \
            $kind [[$iterm getNet] getName]]
    }
    close $out
    return [list [llength $matched] [llength $missing] $worst]
}

# Fixed diodes in front of every macro input, placed before the cells
# The sites right past a macro's pin channel are taken for its inputs'
# diodes, but for the clock pins', in the order of the pins along the edge,
# each on the free sites
# nearest its pin in the first five rows, a row counting as far as its
# height. The placer then puts the cells around them. Returns the number
# placed.
proc place_input_diodes {block} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} {
        error "no $::macro_diode_master in the cell library"
    }
    set width [$master getWidth]
    set row_pitch [$master getHeight]
    set channel [expr {round($::pin_channel * $dbu)}]
    set targets [lmap target [macro_diode_targets $block] {
        lassign $target iterm kind
        if {$kind ne "macro input" || [[$iterm getMTerm] getName] in $::macro_diode_late_pins} continue
        set target
    }]
    # Sites taken, by row segment and site index
    set taken [dict create]
    set placed {}
    set index 0
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        set pins [lmap target $targets {
            set iterm [lindex $target 0]
            expr {[$iterm getInst] eq $macro ? [list {*}[iterm_center $iterm] $iterm] : [continue]}
        }]
        if {![llength $pins]} continue
        set south [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
        # The first five rows past the channel, nearest first
        set lines {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
            if {$south} {
                set gap [expr {[$box yMin] - $channel - [$rbox yMax]}]
            } else {
                set gap [expr {[$rbox yMin] - [$box yMax] - $channel}]
            }
            if {$gap < 0} continue
            lappend lines [list $gap $row]
        }
        set gaps [lrange [lsort -integer -unique [lmap line $lines {lindex $line 0}]] 0 4]
        if {![llength $gaps]} {
            error "no row in front of [plain_name $macro]"
        }
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x y iterm
            set best {}
            foreach line $lines {
                lassign $line gap row
                set level [lsearch $gaps $gap]
                if {$level < 0} continue
                set rbox [$row getBBox]
                set site [$row getSpacing]
                set span [expr {$width / $site}]
                set sites [$row getSiteCount]
                set key "[$rbox xMin],[$rbox yMin]"
                set want [expr {round(double($x - $width / 2 - [$rbox xMin]) / $site)}]
                # Nearest free run of sites, either way
                for {set step 0} {$step < $sites} {incr step} {
                    set cost [expr {$step * $site + $level * $row_pitch}]
                    if {$best ne {} && $cost >= [lindex $best 0]} break
                    set found {}
                    foreach start [list [expr {$want - $step}] [expr {$want + $step}]] {
                        if {$start < 0 || $start + $span > $sites} continue
                        set free 1
                        for {set i $start} {$i < $start + $span} {incr i} {
                            if {[dict exists $taken $key,$i]} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set found $start
                            break
                        }
                    }
                    if {$found ne {}} {
                        set best [list $cost $row $key $found]
                        break
                    }
                }
            }
            if {$best eq {}} {
                error "no free sites in front of [plain_name $macro]/[[$iterm getMTerm] getName]"
            }
            lassign $best cost row key start
            set span [expr {$width / [$row getSpacing]}]
            for {set i $start} {$i < $start + $span} {incr i} {
                dict set taken $key,$i 1
            }
            while {[$block findInst macro_diode_$index] ne "NULL"} {
                incr index
            }
            set inst [odb::dbInst_create $block $master macro_diode_$index]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[[$row getBBox] xMin] + $start * [$row getSpacing]}] [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            [$inst findITerm A] connect [$iterm getNet]
            lappend placed $inst
        }
    }
    return [llength $placed]
}

# Diodes of this flow that guard no pin, as {iterm x y}: a repair pass
# that puts a buffer in front of a macro input leaves the pin's diode on
# the buffer's input net, and an ECO can leave one on a net without a pin
proc spare_diodes {block claimed} {
    set taken [dict create]
    foreach name $claimed {
        dict set taken $name 1
    }
    set spare {}
    set diodes [lmap inst [$block getInsts] {
        expr {[string match macro_diode_* [$inst getName]] && ![dict exists $taken [$inst getName]] ? $inst : [continue]}
    }]
    foreach inst [lsort -command compare_names $diodes] {
        set pin [$inst findITerm A]
        lappend spare [list $pin {*}[iterm_center $pin]]
    }
    return $spare
}

# Give every target without a diode one, legalize the new diodes among
# cells that stay where they are, and route their nets again. The table of
# targets goes to FILE. Returns the number of diodes added and the number of
# targets still without a diode within reach.
proc place_macro_diodes {block file} {
    lassign [match_macro_diodes $block [macro_diode_targets $block]] matched missing claimed
    step "[llength $matched] macro pins with a diode beside them, [llength $missing] without"
    set added {}
    set nets [dict create]
    if {[llength $missing]} {
        # The incremental global router follows the changes from here on
        remove_fillers
        global_route -start_incremental

        # A diode left without a pin to guard serves the nearest bare pin
        # within reach first, on that pin's net
        set dbu [$block getDbUnitsPerMicron]
        set reach [expr {$::macro_diode_reach * $dbu}]
        # Macro inputs come first and the other pins after them, and within
        # each the pairs are taken shortest first, so that a diode goes back
        # to the pin that it was placed for before a cell near it takes it
        set spare [spare_diodes $block $claimed]
        set pairs {}
        set target_index 0
        foreach target $missing {
            lassign $target iterm kind
            lassign [iterm_center $iterm] x y
            set rank [expr {$kind eq "macro input" && [[$iterm getMTerm] getName] ni $::macro_diode_late_pins ? 0 : 1}]
            set spare_index 0
            foreach diode $spare {
                lassign $diode pin dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance <= $reach} {
                    lappend pairs [list $rank $distance $target_index $spare_index]
                }
                incr spare_index
            }
            incr target_index
        }
        set served [dict create]
        set used [dict create]
        foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
            lassign $pair rank distance target_index spare_index
            if {[dict exists $served $target_index] || [dict exists $used $spare_index]} continue
            dict set served $target_index 1
            dict set used $spare_index 1
            set iterm [lindex $missing $target_index 0]
            set pin [lindex $spare $spare_index 0]
            set old [$pin getNet]
            if {$old ne "NULL"} {
                $pin disconnect
                dict set nets [$old getName] $old
            }
            $pin connect [$iterm getNet]
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        set bare {}
        set target_index 0
        foreach target $missing {
            if {![dict exists $served $target_index]} {
                lappend bare $target
            }
            incr target_index
        }
        if {[llength $missing] > [llength $bare]} {
            step "[expr {[llength $missing] - [llength $bare]}] diodes that guarded no pin moved to a bare pin's net"
        }

        # New diodes for the rest, legalized among cells that stay in place
        if {[llength $bare]} {
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            set added [add_macro_diodes $block $bare]
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            check_placement -verbose
            foreach inst $added {
                set net [[$inst findITerm A] getNet]
                dict set nets [$net getName] $net
            }
        }

        # Route the nets that gained or lost a diode, and only those. A net
        # that only lost its wires keeps its old guides through the
        # incremental router, so each is also named to the router.
        set names {}
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
                lappend names $name
            }
        }
        step "[llength $added] diodes placed, [llength $names] nets to route again"
        global_route -end_incremental
        foreach name $names {
            grt::add_net_to_route [$block findNet $name]
        }
        if {[llength $names]} {
            global_route -allow_congestion
        }
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        set_thread_count 8
        detailed_route -output_drc $::report_dir/macro_diodes.drc.rpt -verbose 1
        set_thread_count 4
        global_connect
        step "[drt::detailed_route_num_drvs] routing violations"
    }
    lassign [write_macro_diodes $block $file] matched_count missing_count worst
    step [format "%d macro pins with a diode within %.0f um, the farthest at %.1f um; %d without" \
        $matched_count $::macro_diode_reach $worst $missing_count]
    return [list [llength $added] $missing_count]
}
