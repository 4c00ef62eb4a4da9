# STRICT SDC
# OpenSTA only warns when a pattern matches nothing. While the SDC is read,
# such a warning stops the run instead.
proc read_sdc_strict {path} {
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "*matches nothing*" $message]} {
      error "SDC: STA-[format %04d $id] $message"
    }
    ::sta::sta_warn_loose $id $message
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_loose ::sta::sta_warn
  if {$failed} { error "read_sdc_strict $path: $message" }
}

# CONSTRAINED ENDPOINTS
proc check_constrained {} {
  if {![check_setup -verbose]} { error "check_setup: unconstrained or unclocked timing, listed above" }
  puts "check_setup: clean"
}

# MACRO LEGALITY
# A macro must lie in the core, overlap no other macro, sit on the
# manufacturing grid, and put every M4 signal pin on an M4 track.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set layer [$tech findLayer M4]
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} { error "check_macros: no M4 tracks" }
  set track_y [$tracks getGridY]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {![llength $macros]} { error "check_macros: no macros in [$block getName]" }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name origin ($x, $y) is off the manufacturing grid" }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      lappend faults "$name is turned ($orient), so its M4 pins leave the tracks"
      continue
    }
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] ne $layer} continue
          set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          if {$orient in {MX R180}} { set centre [expr {$height - $centre}] }
          set centre [expr {$y + $centre}]
          if {[lsearch -sorted -integer $track_y $centre] < 0} {
            lappend faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks (y $centre)"
            break
          }
        }
      }
      if {[llength $faults] > 20} break
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} { error "check_macros:\n  [join $faults "\n  "]" }
  puts "check_macros: [llength $macros] macros legal"
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on a supply net, and each net
# must pass check_power_grid. Before placement only the grid and the macros
# are checked there (floorplanning).
proc check_supply {nets {stage placed}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
      if {[llength $faults] > 20} break
    }
  }
  if {[llength $faults]} { error "check_supply:\n  [join $faults "\n  "]" }
  foreach net $nets {
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} { error "check_supply: $net: $message" }
  }
  puts "check_supply: every supply pin connected, grid of $nets clean"
}
