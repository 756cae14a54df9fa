source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# timing view of one corner
# read from constraints without the port driver, on the built tree and the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/$design.sdc
set_propagated_clock [all_clocks]
set view_dir [file dirname $::env(STAGE_OUT)]
read_spef $view_dir/6_final.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
}
