set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# LIBERTY BY CORNER AND VT
proc kit_libs {corner vt} {
  global lib_dir
  set dates [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
  set libs {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $dates $group].lib
    if {$group ne "SEQ"} { append name .gz }
    if {![file exists $lib_dir/$name]} { error "kit: no Liberty $name" }
    lappend libs $lib_dir/$name
  }
  return $libs
}

# The fakerams have one typical view, read at every corner and derated in the SDC.
proc macro_lib {name} { return $::lib_dir/$name.lib }
proc macro_lef {name} { return $::lef_dir/$name.lef }

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
proc cell_lef {vt} { return $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# CELL CHOICE
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# The x1p and xp cells crowd M1 pin access. DFFHQx4 has no scan twin, so
# synthesis must pick DFFHQN flops that the scan swap below can replace.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set synth_dont_use [concat $place_dont_use {SDF* ICG* DFFL* DFFASR* DHL* DLL*}]
set scan_swap {}
foreach vt {R L SL} {
  foreach size {1 2 3} { lappend scan_swap DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt }
}
