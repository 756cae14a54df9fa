# breaks the supply grid: the westmost VDD strap on M5 is cut at mid-height with a 2 um gap.
# scripts/check_supply_wiring.tcl must fail on the result against the database that it was made
# from.
read_db $::env(CUT_STRAP_DB)
set block [ord::get_db_block]

# westmost strap
set strap ""
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} continue
    if {$strap eq "" || [$box xMin] < [$strap xMin]} {
      set strap $box
    }
  }
}
if {$strap eq ""} {
  puts "cut_strap: VDD has no strap on M5"
  exit 1
}

# two pieces either side of the gap
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set middle [expr {([$strap yMin] + [$strap yMax]) / 2}]
set layer [$strap getTechLayer]
set wire [$strap getSWire]
odb::dbSBox_create $wire $layer [$strap xMin] [$strap yMin] [$strap xMax] [expr {$middle - $gap / 2}] STRIPE
odb::dbSBox_create $wire $layer [$strap xMin] [expr {$middle + $gap / 2}] [$strap xMax] [$strap yMax] STRIPE
puts "cut_strap: VDD strap at x [$strap xMin] to [$strap xMax] cut from y [expr {$middle - $gap / 2}] to [expr {$middle + $gap / 2}]"
odb::dbSBox_destroy $strap
write_db $::env(CUT_STRAP_OUT)
