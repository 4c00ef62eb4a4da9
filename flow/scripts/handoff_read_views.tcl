source flow/common/kit.tcl
set views $::env(VIEWS)
set levels {seg_bank fusion havelock_bpu}
set rams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set corners {SS TT FF}

# ABSTRACTS
read_lef $tech_lef
foreach vt {R L SL} { read_lef [cell_lef $vt] }
foreach ram $rams { read_lef [macro_lef $ram] }
foreach level $levels { read_lef $views/$level/$level.lef }

# TIMING MODELS
define_corners {*}$corners
foreach corner $corners {
  foreach vt {R L SL} {
    foreach lib [kit_libs $corner $vt] { read_liberty -corner $corner $lib }
  }
  foreach ram $rams { read_liberty -corner $corner [macro_lib $ram] }
  foreach level $levels { read_liberty -corner $corner $views/$level/${level}_$corner.lib }
}

# TOP NETLIST
read_verilog $views/havelock_bpu/havelock_bpu.v
link_design havelock_bpu
set block [ord::get_db_block]

# ABSTRACT AGAINST MODEL
# Each level's LEF macro and its Liberty cell at every corner must carry the
# same signal pins, and the top's must match the top netlist's ports.
# OpenSTA lists a bus and its bits, and LEF the bits alone.
proc bus_bits {lib_cell} {
  set names {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_full_name $pin]
    regsub {^.*/} $name {} name
    lappend names $name
  }
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} { lappend bits $name }
  }
  return [lsort $bits]
}

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failed 0
foreach level $levels {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} { error "readback: no LEF macro $level" }
  set lef_pins {}
  set supplies {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
      continue
    }
    lappend supplies [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  set lef_pins [lsort $lef_pins]
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  set obstructions [llength [$master getObstructions]]
  foreach corner $corners {
    set lib_cell [get_lib_cells ${level}_$corner/$level]
    if {$lib_cell eq ""} { error "readback: no Liberty cell $level in ${level}_$corner" }
    # The models list the supplies as pins too.
    set lib_pins [lmap name [bus_bits $lib_cell] { if {$name in $supplies} continue; set name }]
    if {$lib_pins ne $lef_pins} {
      set differ [lindex [concat [lmap name $lib_pins { if {$name in $lef_pins} continue; set name }] \
        [lmap name $lef_pins { if {$name in $lib_pins} continue; set name }]] 0]
      puts "FAIL  $level: LEF has [llength $lef_pins] signal pins, ${level}_$corner [llength $lib_pins], such as $differ"
      incr failed
    }
  }
  puts [format "readback lef+lib %s: %.3f x %.3f um, %d signal pins, supplies %s on %s, %d obstruction shapes, %s models" \
    $level $width $height [llength $lef_pins] [join $supplies /] [join [lsort -unique $supply_layers] /] $obstructions [join $corners /]]
}

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set top_master [[ord::get_db] findMaster havelock_bpu]
set top_pins [lsort [lmap mterm [$top_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $mterm getName
}]]
if {$ports ne $top_pins} {
  puts "FAIL  havelock_bpu: netlist has [llength $ports] ports, its LEF [llength $top_pins] signal pins"
  incr failed
}

set partitions {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in {seg_bank fusion}} { dict incr partitions $name }
}
puts "readback top: havelock_bpu linked with [llength [$block getInsts]] instances, [join [lmap {name count} $partitions {string cat "$count $name"}] {, }]"
if {[dict get $partitions seg_bank] != 4 || [dict get $partitions fusion] != 1} {
  puts "FAIL  havelock_bpu: expected 4 seg_bank and 1 fusion"
  incr failed
}
if {$failed} { error "readback: $failed views disagree" }
