source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# timing view of one corner, from constraints without the port driver
read_sdc $::env(PROJECT_DIR)/flow/$design.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set view_dir [file dirname $::env(STAGE_OUT)]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
}
