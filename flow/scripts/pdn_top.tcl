source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# spine rails on M1 and M2 with M5 straps, M8 rows across the partitions, M9 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 rows
# static IR draws a partition's current at the middle and both ends of its M5 pins, so the rows
# divide each partition evenly from edge to edge and one lies on its middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sampler_partition"} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# below 0.5 um an M8 strap needs only 0.04 um of spacing, so both straps of a row sit close to its
# line, and their 0.48 um stacks keep M6 under its 0.64 um maximum
set row_width 0.48
set row_spacing 0.12
set row_divisions 16
set pair [expr {2 * $row_width + $row_spacing}]
foreach span [lsort -unique $spans] {
  lassign $span bottom top
  set pitch [expr {($top - $bottom) / $row_divisions}]
  for {set row 0} {$row <= $row_divisions} {incr row} {
    set line [expr {$bottom + $row * $pitch}]
    set start [expr {$line - $pair / 2}]
    if {$row == 0} {
      set start $line
    } elseif {$row == $row_divisions} {
      set start [expr {$line - $pair}]
    }
    # pdngen refuses the pair at the die's top edge without -allow_out_of_core, though it ends inside the core
    add_pdn_stripe -grid core -layer M8 -width $row_width -spacing $row_spacing -pitch [expr {2 * $pair}] \
      -offset [expr {$start - $core_y + $row_width / 2}] -number_of_straps 1 -starts_with GROUND -allow_out_of_core
  }
}

add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 needs 45 nm between cuts
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# the default M8 to M9 via array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their supply pins are M5 straps, reached from the M8 rows by stacks through M6 and M7
define_pdn_grid -name partitions -macro -cells sampler_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# second-level page-table memory
define_pdn_grid -name memory -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
