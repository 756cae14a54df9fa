source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# constraints of one mode as sign-off reads them, on the built tree and the extracted parasitics,
# written out with every port delay's reference register resolved, for a reader without sdc.tcl
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_spef [file join [file dirname $::env(STAGE_IN)] 6_final.spef]
read_sdc $::env(PROJECT_DIR)/flow/$design.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(STAGE_OUT)
