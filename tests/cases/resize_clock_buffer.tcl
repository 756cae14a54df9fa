# breaks the clock tree: one clock buffer is swapped one size down, and the netlist and SPEF are
# written as the final stage writes them. scripts/check_clock_arrivals.tcl must fail on them
# against the database that they were made from.
read_db $::env(RESIZE_DB)
set block [ord::get_db_block]

# the partition's buffer above 1,430 registers, which then arrive 2.8 ps later at SS. most of the
# tree's buffers move their sinks by less than the check's 2 ps when swapped one size down.
set name delaybuf_2_clk
if {[info exists ::env(RESIZE_INSTANCE)]} {
  set name $::env(RESIZE_INSTANCE)
}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "resize_clock_buffer: no instance $name"
  exit 1
}
set master [[$inst getMaster] getName]
if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> size flavour]} {
  puts "resize_clock_buffer: $name is a $master, not a buffer"
  exit 1
}
set smaller [dict get {BUFx24 BUFx16f BUFx16f BUFx12f BUFx12f BUFx12 BUFx12 BUFx10 BUFx10 BUFx8 BUFx8 BUFx6f
  BUFx6f BUFx5 BUFx5 BUFx4f BUFx4f BUFx4 BUFx4 BUFx3 BUFx3 BUFx2} $size]$flavour
if {![$inst swapMaster [[ord::get_db] findMaster $smaller]]} {
  puts "resize_clock_buffer: $name is not swapped to $smaller"
  exit 1
}
puts "resize_clock_buffer: $name swapped from $master to $smaller"

# netlist, then extraction as in the final stage
set out $::env(RESIZE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
write_verilog $out/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
