source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# every DFFHQN becomes the SDFH of its drive and flavour. SDFH has only QN as well, so the
# function is unchanged and the chains invert at every stage. odb swaps only masters with the
# same pins, so each flop is made anew under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "scan: $swapped flops swapped to SDFH"

# clock gates
# the gates in the netlist are the kit's ICG with scan_en on their test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] test enable is not on scan_en"
    }
    incr gates
  }
}
puts "scan: $gates clock gates with scan_en on the test enable"

global_connect
write_db $::env(STAGE_OUT)
