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
# An output driven by a constant is no timing endpoint. STA sees the level's
# own tie cells, but a hardened block's timing model gives a tied output no
# arc, so the endpoint behind it reads as unconstrained. Such an endpoint is
# left out only when a tie cell drives it, through buffers and inverters and
# inside the block's placed database where needed. Every other unconstrained
# endpoint fails.
proc check_constrained {} {
  set errors [sta::check_timing_cmd 1 1 1 1 0 1 1]
  foreach error $errors { puts [join $error "\n  "] }
  if {[llength $errors]} { error "check_setup: unconstrained or unclocked timing, listed above" }

  set faults {}
  set tied {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
      if {[tied_endpoint $name]} { lappend tied $name } else { lappend faults $name }
    }
  }
  if {[llength $faults]} {
    error "check_setup: [llength $faults] unconstrained endpoints:\n  [join $faults "\n  "]"
  }
  if {[llength $tied]} { puts "check_setup: [llength $tied] endpoints tied to a constant left out: [join $tied { }]" }
  puts "check_setup: clean"
}

proc tied_endpoint {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} { return [tied_net [$bterm getNet]] }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} { return 0 }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { return 0 }
  return [tied_net [$iterm getNet]]
}

proc tied_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { return 0 }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { return 0 }
  set driver [lindex $drivers 0]
  set master [[$driver getInst] getMaster]
  set name [$master getName]
  if {$name eq [lindex $::tie_low 0] || $name eq [lindex $::tie_high 0]} { return 1 }
  if {[$master isBlock]} { return [tied_block_pin $name [[$driver getMTerm] getName]] }
  set cell [sta::find_liberty_cell $name]
  if {$cell in {"" NULL} || !([$cell is_buffer] || [$cell is_inverter])} { return 0 }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} { return [tied_net [$iterm getNet]] }
  }
  return 0
}

# The block's placed database lies beside its abstract.
proc tied_block_pin {master pin} {
  if {![info exists ::block_dbs($master)]} {
    set path [file dirname [macro_lef $master]]/4_place.odb
    if {![file exists $path]} { error "check_setup: no placed database $path for block $master" }
    set ::block_dbs($master) [odb::dbDatabase_create]
    odb::read_db $::block_dbs($master) $path
  }
  set bterm [[[$::block_dbs($master) getChip] getBlock] findBTerm $pin]
  if {$bterm eq "NULL"} { return 0 }
  return [tied_net [$bterm getNet]]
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
