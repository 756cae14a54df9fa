source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# spine rails on M1 and M2 with M5 straps, and M8 and M9 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
# the default M8 to M9 via array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their supply pins are M5 straps, reached from M8 by stacks through M6 and M7
define_pdn_grid -name partitions -macro -cells sampler_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8}

# second-level page-table memory
define_pdn_grid -name memory -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
