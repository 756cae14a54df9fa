set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
source $platform/liberty_suppressions.tcl

# corner: slow unless a view of the fast one is asked for
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set tag [dict get {slow SS fast FF typical TT} $corner]

# standard cells, LVT first
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# memories, typical view only
set memories [dict get {
  sampler_partition {fakeram_256x64 fakeram7_256x32 fakeram_32x46}
  bohorok_tex {fakeram_256x128}
} $design]
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# the hardened partition at the top
set partition_dir [file join [file dirname $::env(BUILD_DIR)] sampler_partition]
if {$design eq "bohorok_tex"} {
  read_liberty $partition_dir/sampler_partition_$corner.lib
}

# physical views, only where the stage starts from a netlist
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  if {$design eq "bohorok_tex"} {
    read_lef $partition_dir/sampler_partition.lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $design
} else {
  read_db $::env(STAGE_IN)
}
