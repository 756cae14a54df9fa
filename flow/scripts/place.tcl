source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_sdc $::env(PROJECT_DIR)/flow/$design.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# parasitics
# clock wires are estimated on M5, whose 19 ohm/um the tree will use, not the platform's 51
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells the flow may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# global placement
global_connect
global_placement -skip_io -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains
# the top's chains, a spine segment ahead of two partition chains each, are not stitched here yet
if {$design ne "sampler_partition"} {
  error "scan stitching is written for the partition only"
}
# flops are cut into four chains by height and linked in a serpentine through bands of 10 um,
# from scan_in[k] to scan_out[k]. each chain replaces the constant that drove its scan_out.
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set chains 4
set length [expr {int(ceil([llength $flops] / double($chains)))}]
for {set k 0} {$k < $chains} {incr k} {
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach entry [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]] {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set constant [$scan_out getNet]
  set driver [$constant getFirstOutput]
  $scan_out disconnect
  $scan_out connect $previous
  if {[$constant getBTerms] eq "" && [llength [$constant getITerms]] == 1 && $driver ne "NULL"} {
    set feed [[$driver getInst] findITerm A]
    set tie_net [expr {$feed ne "NULL" ? [$feed getNet] : "NULL"}]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $constant
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $k of [llength [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]] flops"
}

# electrical repair
estimate_parasitics -placement
repair_design
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of every cell, repair buffers included
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $reports/place_check_setup.txt
report_design_area
puts "place: [exec cat $reports/place_wns.txt] [exec cat $reports/place_tns.txt]"

write_db $::env(STAGE_OUT)
