source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 across the whole core, pins on M5 for the top to reach
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# a strap pair that crosses a memory's side meets its M4 supply pins only in a sliver too narrow
# for a via (PDN-0110), so the pairs are moved along the pitch until each stands 0.2 um clear of
# every memory side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sides [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set pitch 5.4
set pair_width [expr {0.12 + 0.072 + 0.12}]
set strap_offset ""
for {set step 0} {$step * 0.054 < $pitch} {incr step} {
  set offset [expr {0.3 + 0.054 * $step}]
  set clear 1
  foreach side $sides {
    set position [expr {fmod($side - ($core_x + $offset - 0.06) + 10 * $pitch, $pitch)}]
    if {$position < $pair_width + 0.2 || $position > $pitch - 0.2} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  error "no strap offset clears every memory side"
}
puts "grid: M5 straps at offset [format %.3f $strap_offset] um"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories
# their supply pins are M4 stripes across the whole macro, joined where the M5 straps cross them
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_32x46} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
