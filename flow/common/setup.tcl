set common_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $common_dir]]
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(RXB_BUILD)]} {
  set build $::env(RXB_BUILD)
} else {
  set build $root/build/$level
}
file mkdir $build

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
if {[info exists part_views]} {
  read_lef $part_views/rxb_part.lef
}

# slow and fast corners; the SRAMs have one typical view, used at both
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  if {[info exists part_views]} {
    read_liberty -corner $corner $part_views/rxb_part_$corner.lib
  }
}

# DFFHQx4 has no scan twin; the rest follows the platform
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
