# Parasitics of a routed database

source [file join [file dirname [info script]] lib.tcl]
begin_stage "extract $::env(EXTRACT_STAGE)"

# Extraction drops the router's patches, so this session is never saved
read_kit
read_db [expr {[info exists ::env(EXTRACT_ODB)] ? $::env(EXTRACT_ODB) : [stage_file $::env(EXTRACT_STAGE) odb]}]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).nominal

# Scale the capacitances to the sign-off command's wire corners
# The kit's rules are nominal, and sign-off takes 1.12 and 0.88 times their
# capacitance for the slow and the fast corner.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF).max
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(EXTRACT_SPEF).min
end_stage
