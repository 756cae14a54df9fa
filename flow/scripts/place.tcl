source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_sdc $::env(PROJECT_DIR)/flow/$design.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

# scan_en is left free in the flow, so that the shift paths from QN to SI get hold repair
# together with the functional ones. sign-off holds it at 0 or 1 by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# scan_en itself changes only between shift and capture, and sign-off times its setup in the
# shift mode at 10 ns, so at the functional period its paths keep only their hold check
set_false_path -setup -from [get_ports scan_en]

# parasitics
# clock wires are estimated on M5, whose 19 ohm/um the tree will use, not the platform's 51
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells the flow may add
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $base_dont_use

# global placement
global_connect
global_placement -skip_io -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains
# links run from SI to the previous element's QN, so a chain inverts at every stage
proc scan_link {flops previous} {
  set block [ord::get_db_block]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# a net left without loads loses its driver, and so on back to the port or a flop
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# serpentine order through horizontal bands of 10 um, from the south
proc serpentine {flops} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# a synchronizer's first stage is followed by its own second stage, so that its output goes to
# that stage alone and no chain ends on it. the second stage is the flop whose D the first
# stage's QN drives, directly or through one inverter or buffer.
proc second_stage {flop} {
  set frontier [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master_name]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master_name]} {
          lappend next_frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  error "synchronizer stage [$flop getName] drives no second stage"
}
proc keep_synchronizers {flops} {
  set followers {}
  foreach inst $flops {
    if {[regexp {(^|/)stage1\$} [$inst getName]]} {
      dict set followers [$inst getName] [second_stage $inst]
    }
  }
  set placed_after {}
  dict for {first second} $followers {
    dict set placed_after [$second getName] 1
  }
  set ordered {}
  foreach inst $flops {
    if {[dict exists $placed_after [$inst getName]]} continue
    lappend ordered $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend ordered [dict get $followers [$inst getName]]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "a synchronizer's second stage lies outside its chain"
  }
  return $ordered
}

# cut a list into n contiguous parts
proc split_list {items n} {
  set length [expr {int(ceil([llength $items] / double($n)))}]
  set parts {}
  for {set k 0} {$k < $n} {incr k} {
    lappend parts [lrange $items [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  }
  return $parts
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

if {$design eq "sampler_partition"} {
  # four chains cut by height, each from scan_in[k] to scan_out[k] in place of the constant
  # that drove the scan output
  set k 0
  foreach chain [split_list [serpentine $scan_flops] 4] {
    set last [scan_link $chain [[$block findBTerm "scan_in\[$k\]"] getNet]]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $last
    remove_dangling $old
    puts "scan: chain $k of [llength $chain] flops"
    incr k
  }
} else {
  # eight core chains, each through the partition chains that the RTL wires from scan_in[k] and
  # then a spine segment to scan_out[k], so that every partition pin keeps its RTL driver, and
  # one chain of the reg_clk flops from scan_in[8] to scan_out[8]
  # a flop's domain is the clock port that its clock pin traces back to, through clock gates
  # and buffers
  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set gate [$driver getInst]
      set master_name [[$gate getMaster] getName]
      if {[string match ICG* $master_name]} {
        set net [[$gate findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set net [[$gate findITerm A] getNet]
      } else {
        break
      }
    }
    error "[$inst getName] has a clock from no clock port"
  }
  set core_flops {}
  set register_flops {}
  foreach inst $scan_flops {
    switch [clock_port $inst] {
      clk {lappend core_flops $inst}
      reg_clk {lappend register_flops $inst}
      default {error "[$inst getName] is clocked by neither clk nor reg_clk"}
    }
  }

  set k 0
  foreach segment [split_list [keep_synchronizers [serpentine $core_flops]] 8] {
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set exit_net [$scan_out getNet]
    set exit {}
    foreach iterm [$exit_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_out* [[$iterm getMTerm] getName]]} {
        lappend exit $iterm
      }
    }
    if {[llength $exit] != 1} {
      error "scan_out\[$k\] is driven by [llength $exit] partition scan outputs, not one"
    }
    set last [scan_link $segment $exit_net]
    $scan_out disconnect
    $scan_out connect $last
    puts "scan: chain $k from [[$exit getInst] getName]/[[$exit getMTerm] getName] through [llength $segment] spine flops"
    incr k
  }

  set register_flops [keep_synchronizers [serpentine $register_flops]]
  set scan_out [$block findBTerm "scan_out\[8\]"]
  set old [$scan_out getNet]
  set last [scan_link $register_flops [[$block findBTerm "scan_in\[8\]"] getNet]]
  $scan_out disconnect
  $scan_out connect $last
  remove_dangling $old
  puts "scan: chain 8 of [llength $register_flops] reg_clk flops"
}

# electrical repair
# every port that switches gets a buffer of its own, and long nets are split, since a partition's
# scan output crossing the top to the south edge was left as one 350 um net with a 757 ps slew
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement

# setup repair
# LVT and RVT first. SLVT is then allowed only for what they leave, within the 32% share.
proc vt_share {flavour} {
  set total 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_$flavour [$master getName]]} {
      incr count
    }
  }
  return [expr {$total ? 100.0 * $count / $total : 0.0}]
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
puts "place: before repair, SLVT [format %.1f [vt_share SL]]%"
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_last_gasp -verbose
puts "place: after LVT and RVT repair, SLVT [format %.1f [vt_share SL]]%"
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -verbose
set slvt_share [vt_share SL]
puts "place: after SLVT repair, SLVT [format %.1f $slvt_share]%"
if {$slvt_share > 32.0} {
  puts "place: SLVT share [format %.1f $slvt_share]% is above 32%"
}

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
report_worst_slack -min > $reports/place_whs.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $reports/place_check_setup.txt
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
set flavours {}
foreach flavour {L R SL} {
  lappend flavours $flavour [format %.1f [vt_share $flavour]]
}
puts "place: [exec cat $reports/place_wns.txt] [exec cat $reports/place_tns.txt] [exec cat $reports/place_whs.txt], $cells cells, Vt share % $flavours"

write_db $::env(STAGE_OUT)
