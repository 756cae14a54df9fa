# hand-off views read back as chip integration reads them
# a fresh sta session reads the kit's Liberty at one corner, the top's memory, the partition's
# Liberty view of that corner, the top's netlist and SPEF and the SDC view of one mode, all from
# the views folder (make views), and times the top with the partitions as timing models.
# VIEWS: the views folder; VIEW_CORNER: slow, fast or typical; SIGNOFF_MODE: func or shift;
# VIEW_EXTRA_SDC: constraints read after the view's, if given.
# any missing view, unlinked design, unread figure or negative slack fails the session.
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

set files {}
foreach vt {LVT RVT SLVT} {
  lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
# the top's memory has a typical view only, as in the flow and in sign-off
lappend files $platform/lib/NLDM/fakeram_256x128.lib
set partition_lib $views/sampler_partition/sampler_partition_$corner.lib
set netlist $views/bohorok_tex/bohorok_tex.v
set spef $views/bohorok_tex/bohorok_tex.spef
set sdc $views/bohorok_tex/bohorok_tex_$mode.sdc
foreach file [concat $files [list $partition_lib $netlist $spef $sdc]] {
  if {![file exists $file]} {
    puts "readback: FAIL, missing $file"
    exit 1
  }
}

suppress_msg 1212
foreach file $files {
  read_liberty $file
}
read_liberty $partition_lib
read_verilog $netlist
if {![link_design bohorok_tex]} {
  puts "readback: FAIL, bohorok_tex did not link"
  exit 1
}
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == sampler_partition"]] != 4} {
  puts "readback: FAIL, the top does not hold four sampler_partition timing models"
  exit 1
}
read_spef $spef
read_sdc $sdc
# shift holds scan_en at 1, and a clock gate whose SE is held at 1 passes no rising edge in this
# timer, so the registers behind every clock gate would go untimed (sign-off times them; run 030:
# the worst shift hold read +37.6 ps at SS against sign-off's +17.3 ps, with the capturing register
# of sign-off's worst path unclocked). as in
# flat timing, scan_en is left free in shift: every gated register is then timed, with the
# functional paths as well at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "readback: scan_en left free in shift, so that the registers behind clock gates are timed"
}
puts "readback: [get_full_name [lindex [get_cells -filter "ref_name == sampler_partition"] 0]] and three more copies as timing models, mode $mode, corner $corner"

# extra constraints after the view's own
set extra [expr {[info exists ::env(VIEW_EXTRA_SDC)] ? $::env(VIEW_EXTRA_SDC) : ""}]
if {$extra ne ""} {
  if {![file readable $extra]} {
    puts "readback: FAIL, missing $extra"
    exit 1
  }
  read_sdc $extra
  puts "readback: $extra read after the view's constraints"
}

set misses {}
set figures {}
foreach side {max min} word {setup hold} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts "readback: FAIL, no $word path"
    exit 1
  }
  set path [lindex $paths 0]
  # slacks are in the Liberty's unit, ps
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "readback: FAIL, the worst $word slack is not a figure: $slack"
    exit 1
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "readback: %s worst %.1f ps, %s to %s" $word $slack $startpoint $endpoint]
  lappend figures [format "%s %+.1f ps" $word $slack]
  if {$slack < 0} {
    lappend misses [format "%s %.1f ps from %s to %s" $word $slack $startpoint $endpoint]
  }
}
report_checks -path_delay max -sort_by_slack -group_path_count 1 -digits 1
report_checks -path_delay min -sort_by_slack -group_path_count 1 -digits 1

if {[llength $misses]} {
  puts "readback: FAIL, $mode at $corner, negative slack: [join $misses {, }]"
  exit 1
}
puts "readback: PASS, $mode at $corner, [join $figures {, }]"
