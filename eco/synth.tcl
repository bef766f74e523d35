# ECO synthesis

yosys -import
source [file join [file dirname [info script]] .. flow lib.tcl]
set eco_level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "eco1"}]
set stage "$eco_level synth"
set stage_start [clock milliseconds]

# Map one set of RTL files as the release flow does, up to the flatten
# Yosys numbers its internal names across the whole design, so a change in
# one module reorders ABC's input in every module read after it and changes
# their mapping. Each RTL set is therefore mapped here, and the release's
# mapping is kept for every module whose source the ECO leaves alone. The
# steps are those of the release's synthesis script, which stays as it is.
proc map_rtl {rtl_files} {
    global cell_lib macros sram_dir macro_corner design history_depth dont_use abc_script build_dir clock_period_ps
    read_liberty -lib $cell_lib(slow)
    foreach name $macros {
        read_liberty -lib $sram_dir/lib/${name}_$macro_corner(slow).lib
    }
    read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design \
        -G HISTORY_DEPTH=$history_depth {*}[lsort $rtl_files]
    hierarchy -check -top $design
    synth -top $design -noabc -booth
    opt_clean -purge
    splitnets
    yosys rename -wire t:*DFF*
    set dont_use_args {}
    foreach cell $dont_use {
        lappend dont_use_args -dont_use $cell
    }
    dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
    opt
    setundef -zero
    set constraints $build_dir/abc.constr
    set file [open $constraints w]
    puts $file "set_driving_cell sg13g2_buf_4"
    puts $file "set_load 6.0"
    close $file
    abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args \
        -constr $constraints -D $clock_period_ps
    opt_clean -purge
    hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

    # Name mapped cells by module, as the release does
    set current ""
    set count 0
    foreach entry [lsort [split [tee -q -s result.string select -list =A:top %n =*/c:\$* %i] "\n"]] {
        if {$entry eq ""} continue
        set slash [string first / $entry]
        set module [string range $entry 0 [expr {$slash - 1}]]
        if {$module ne $current} {
            yosys cd $module
            set current $module
            set count 0
        }
        incr count
        yosys rename [string range $entry [expr {$slash + 1}] end] \\_${count}_
    }
    yosys cd
}

proc flatten_design {} {
    global design
    flatten -separator /
    opt_clean -purge
    hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
    opt_clean -purge
    check -assert -mapped
}

# Map the release RTL in a fresh session
# Its flattened netlist must equal the release's own, which shows that the
# kept modules below are the release's mapping.
step "map the release RTL"
map_rtl $::env(RTL_FILES)
design -save release
flatten_design
set check_netlist $build_dir/synth/release.v
file mkdir [file dirname $check_netlist]
write_verilog -noattr -noexpr -nohex -nodec $check_netlist

# Replace the changed modules of the loaded design with those of a saved mapping
proc take_modules {mapping changed} {
    set taken {}
    foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
        set module [string trim $module]
        if {$module eq ""} continue
        set base [lindex [split $module \$] 0]
        if {$base ni $changed} continue
        yosys delete $module
        yosys design -copy-from $mapping -as $module $module
        lappend taken $module
    }
    if {[llength $taken] < [llength $changed]} {
        error "only [llength $taken] modules taken for [llength $changed] changed definitions: $taken"
    }
    step "[llength $taken] modules from the $mapping RTL: [join $taken {, }]"
    hierarchy -check -top $::design
}

# Rebuild the earlier ECO's design on the release's, when this ECO follows one
# Its flattened netlist must equal that ECO's own.
if {[info exists ::env(ECO_BASE_RTL_FILES)]} {
    step "map the earlier ECO's RTL"
    design -reset
    map_rtl $::env(ECO_BASE_RTL_FILES)
    design -save earlier
    design -load release
    take_modules earlier $::env(ECO_BASE_CHANGED_MODULES)
    design -save release
    flatten_design
    write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth/base.v
}

# Map the patched RTL
step "map the patched RTL"
design -reset
map_rtl $::env(ECO_RTL_FILES)
design -save patched

# Take the changed modules from the patched mapping
design -load release
take_modules patched $::env(ECO_CHANGED_MODULES)

# Flatten, count and write
step "flatten"
flatten_design
set stat_args [list -liberty $cell_lib(slow)]
foreach name $macros {
    lappend stat_args -liberty $sram_dir/lib/${name}_$macro_corner(slow).lib
}
tee -q -o $report_dir/synth.stat.txt stat {*}$stat_args

step "write netlist"
set netlist $build_dir/synth/$design.v
write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
step "end"
