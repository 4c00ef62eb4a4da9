set level $::env(LEVEL)
set design_db $::env(DB)
source flow/common/kit.tcl
source flow/$level/settings.tcl

read_lef $tech_lef
foreach vt $place_vt { read_lef [cell_lef $vt] }
foreach macro $macros { read_lef [macro_lef $macro] }
read_db $design_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The global route leaves its guides in the database, so a placed or
# detailed-routed database gives nothing to count.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
if {!$guided} {
  puts "crossings $level: $design_db holds no global-route guides"
  exit 1
}

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
if {![llength $macro_insts]} {
  puts "crossings $level: no macro in $design_db"
  exit 1
}

# FREE TRACKS
# Tracks of a horizontal layer inside the macro's height, less those under
# a supply strap of that layer.
proc free_tracks {layer y0 y1 x0 x1} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} { return 0 }
  set half [expr {[$layer getPitch] / 2}]
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set count 0
  foreach y [$grid getGridY] {
    if {$y <= $y0 || $y >= $y1} continue
    set blocked 0
    foreach strap $straps {
      lassign $strap s0 s1
      if {$y + $half > $s0 && $y - $half < $s1} { set blocked 1; break }
    }
    if {!$blocked} { incr count }
  }
  return $count
}

# CROSSINGS
# A net crosses a macro when its guides on one horizontal layer, inside
# the macro's height, cover the macro's whole width up to one global-route
# cell at each side.
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} { lappend horizontal $layer }
}

foreach inst $macro_insts {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set spans {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$layer ni $horizontal} continue
      set g [$guide getBox]
      if {[$g yMin] < $y0 || [$g yMax] > $y1 || [$g xMax] <= $x0 || [$g xMin] >= $x1} continue
      dict lappend spans [list [$net getName] [$layer getName]] \
        [list [expr {max([$g xMin], $x0)}] [expr {min([$g xMax], $x1)}] [expr {[$g xMax] - [$g xMin]}]]
    }
  }

  set crossing {}
  dict for {key intervals} $spans {
    lassign $key name layer_name
    set cell [tcl::mathfunc::min {*}[lmap interval $intervals { lindex $interval 2 }]]
    set reach $x0
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval start end
      if {$start > $reach + $cell} break
      set reach [expr {max($reach, $end)}]
    }
    if {$reach >= $x1 - $cell} { dict set crossing $name $layer_name 1 }
  }

  set by_layer {}
  dict for {name layers} $crossing {
    foreach layer_name [dict keys $layers] { dict incr by_layer $layer_name }
  }
  set text {}
  foreach layer $horizontal {
    set name [$layer getName]
    if {![dict exists $by_layer $name]} continue
    set free [free_tracks $layer $y0 $y1 $x0 $x1]
    lappend text [format "%s %d of %d free tracks (%.0f%%)" $name [dict get $by_layer $name] $free \
      [expr {$free ? 100.0 * [dict get $by_layer $name] / $free : 100.0}]]
  }
  puts [format "crossings %s: %s %s x %.3f-%.3f um, %d nets cross%s" $level [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [dict size $crossing] \
    [expr {[llength $text] ? ", [join $text {, }]" : ""}]]
}
