# the top's final stage: final.tcl, with every inner net that carries a port's name renamed first
# the scan stitching at placement takes each scan_out port off the net that the RTL gave it, the
# net from a partition's scan_out pin to the spine segment, which keeps the port's name. the
# netlist writer then joined that net to the port by an assign (scan_out[k] = scan_out[k]553),
# which gave each scan_out port a second driver in the netlist, and the flat link found the two
# nets' parasitics on one net (16 drivers partly annotated, run 028). the rename is made before
# the database, DEF, netlists and SPEF are written, so that all of them carry the same names.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[llength [$net getBTerms]] || [$block findBTerm $name] eq "NULL"} continue
    set new "${name}_inner"
    if {[$block findNet $new] ne "NULL"} {
      error "final_top: cannot rename $name, $new exists"
    }
    $net rename $new
    lappend renamed $name
  }
  puts "final_top: [llength $renamed] inner nets renamed from a port's name: [join $renamed {, }]"
}
rename write_db write_db_command
proc write_db {args} {
  rename_port_named_nets
  rename write_db {}
  rename write_db_command write_db
  write_db {*}$args
}
source $::env(PROJECT_DIR)/flow/scripts/final.tcl
