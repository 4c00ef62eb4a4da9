set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set design_db [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# TARGETS
set planned_utilization 56.0
set utilization_over 1.0
set utilization_under 2.0
set pin_face_um 5.0
set channel_max_um 10.0
set edge_tolerance_um 0.5

set targets {
    seg_bank {
        utilization 1
        chains 2
        top_layer M6
        supply_layers {M1 M2 M3 M4 M5 M6}
        pins {
            clk E rst_n E scan_* E fetch_* E lookup_* E train_* E
        }
    }
    fusion {
        utilization 1
        chains 2
        top_layer M6
        supply_layers {M1 M2 M3 M4 M5 M6}
        pins {
            lookup_pred_* N lookup_taken S
            lookup_select0* W train_seg_valid0* W train_seg_tag0* W train_seg_bits0* W
            lookup_select1* W train_seg_valid1* W train_seg_tag1* W train_seg_bits1* W
            lookup_select2* E train_seg_valid2* E train_seg_tag2* E train_seg_bits2* E
            lookup_select3* E train_seg_valid3* E train_seg_tag3* E train_seg_bits3* E
            {lookup_valid\[0\]} W {lookup_valid\[1\]} W {lookup_valid\[2\]} E {lookup_valid\[3\]} E
            clk S rst_n S scan_* S fetch_* S lookup_* S train_* S
        }
    }
    havelock_bpu {
        chains 12
        top_layer M7
        supply_layers {M1 M2 M7 M8 M9}
        supply_required {M8 M9}
        pins {
            fetch_* N pred_* N update_* S redirect_* S clk S rst_n S scan_* W
        }
        blocks {
            u_seg_bank0 MX u_seg_bank1 R0 u_seg_bank2 R180 u_seg_bank3 MY u_fusion R0
        }
        aspect {1.8 2.2}
    }
}

# REPORTING
set results {}

proc report {item state text} {
    lappend ::results [list $item $state $text]
}

proc pending_rows {file} {
    set rows {}
    if {![file exists $file]} {
        return $rows
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        dict set rows $key $reason
    }
    close $handle
    return $rows
}

proc finish {} {
    global level design_db pending_file results
    set rows [pending_rows $pending_file]
    set passed 0
    set open 0
    set failed 0
    foreach result $results {
        lassign $result item state text
        set key "floorplan/$level/$item"
        if {$state eq "FAIL" && [dict exists $rows $key]} {
            set state OPEN
            append text " (pending: [dict get $rows $key])"
        } elseif {$state eq "PASS" && [dict exists $rows $key]} {
            set state FAIL
            append text " (pending row $key covers nothing, so it must be removed)"
        }
        puts [format "%-4s  %-12s %s" $state $item $text]
        switch $state {
            PASS { incr passed }
            OPEN { incr open }
            default { incr failed }
        }
    }
    puts "floorplan $level: $passed items passed, $open open, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc abort {text} {
    report run FAIL $text
    finish
}

if {![dict exists $targets $level]} {
    abort "LEVEL must be one of [dict keys $targets], not '$level'"
}
set target [dict get $targets $level]

# SETTINGS
if {![file exists $settings_file]} {
    abort "settings file $settings_file does not exist"
}
set reader [interp create]
if {[catch {$reader eval [list source $settings_file]} message]} {
    abort "settings file $settings_file does not read: $message"
}

set missing {}

proc setting {name} {
    global reader missing
    if {![$reader eval [list info exists $name]]} {
        lappend missing $name
        return ""
    }
    return [$reader eval [list set $name]]
}

# An item whose settings are missing fails with their names.
proc settings_missing {item names} {
    global missing settings_file
    set absent {}
    foreach name $names {
        if {$name in $missing} { lappend absent $name }
    }
    if {[llength $absent]} {
        report $item FAIL "$settings_file does not set [join $absent {, }]"
        return 1
    }
    return 0
}

# DATABASE
if {$design_db eq "" || ![file exists $design_db]} {
    abort "database '$design_db' does not exist"
}
if {[file extension $design_db] eq ".def"} {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
        lappend lefs $platform/lef/$macro.lef
    }
    if {[info exists ::env(LEFS)]} {
        lappend lefs {*}$::env(LEFS)
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $design_db
} else {
    read_db $design_db
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set stage ""
regexp {^\d+_([a-z_]+)\.(odb|def)$} [file tail $design_db] -> stage

proc um {value} {
    return [expr {$value / $::micron}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
    }
}

puts "floorplan $level: $design_db (stage '$stage'), settings $settings_file"

# UTILIZATION
# The outline is sized for the planned utilization after the clock tree, hold
# buffers and repair, which the settings allow for as growth over the
# synthesized area. Before the tree the window is lowered by that allowance.
set planned [setting utilization]
set growth [setting growth]
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
if {![dict exists $target utilization]} {
    puts "note: no utilization target for $level, the plan sets one for the partitions"
} elseif {[settings_missing utilization {utilization growth}]} {
} elseif {$free_area <= 0} {
    report utilization FAIL "the macros fill the core"
} else {
    set planned [expr {100.0 * $planned}]
    set measured [expr {100.0 * $cell_area / $free_area}]
    set high [expr {$planned_utilization + $utilization_over}]
    set low [expr {$planned_utilization - $utilization_under}]
    if {$stage in {floorplan pdn place synth ""}} {
        set low [expr {$planned_utilization / (1 + $growth) - $utilization_under}]
    }
    set text [format "%.1f%% of %.0f um2 (cells %.0f um2), window %.1f to %.1f%% at stage '%s'" \
        $measured $free_area $cell_area $low $high $stage]
    if {abs($planned - $planned_utilization) > 0.05} {
        report utilization FAIL "the settings plan [format %.1f $planned]%, not $planned_utilization%"
    } elseif {$measured < $low || $measured > $high} {
        report utilization FAIL $text
    } else {
        report utilization PASS $text
    }
}

# KEEP-OUTS
# No row lies within the halo of a macro, so no cell may either.
set halo_x [setting row_halo_x]
set halo_y [setting row_halo_y]
set intruders {}
set misplaced {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {![$inst isPlaced]} {
        lappend misplaced "[$inst getName] is not placed"
    } elseif {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        lappend misplaced "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
            lappend misplaced "[$inst getName] overlaps [$other getName]"
        }
    }
    if {$halo_x eq "" || $halo_y eq ""} continue
    set zone [list [expr {$x0 - round($halo_x * $micron)}] [expr {$y0 - round($halo_y * $micron)}] \
        [expr {$x1 + round($halo_x * $micron)}] [expr {$y1 + round($halo_y * $micron)}]]
    foreach cell $cells {
        if {[$cell isPlaced] && [overlap $zone [box_of $cell]]} {
            lappend intruders "[$cell getName] near [$inst getName]"
        }
    }
}
if {[settings_missing keepouts {row_halo_x row_halo_y}]} {
} elseif {[llength $misplaced]} {
    report keepouts FAIL [join $misplaced ", "]
} elseif {[llength $intruders]} {
    report keepouts FAIL "[llength $intruders] cells within $halo_x um (x) or $halo_y um (y) of a macro: [join [lrange $intruders 0 4] {, }]"
} else {
    report keepouts PASS "[llength $macros] macros inside the core and apart, no cell within $halo_x um (x) or $halo_y um (y)"
}

# PIN SIDES
proc sides_of {box} {
    global die_box edge_tolerance_um micron
    lassign $box x0 y0 x1 y1
    lassign $die_box dx0 dy0 dx1 dy1
    set near [expr {$edge_tolerance_um * $micron}]
    set sides {}
    if {$y1 >= $dy1 - $near} { lappend sides N }
    if {$y0 <= $dy0 + $near} { lappend sides S }
    if {$x1 >= $dx1 - $near} { lappend sides E }
    if {$x0 <= $dx0 + $near} { lappend sides W }
    return $sides
}

set wrong {}
set unruled {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set allowed ""
    foreach {pattern sides} [dict get $target pins] {
        if {[string match $pattern $name]} {
            set allowed $sides
            break
        }
    }
    if {$allowed eq ""} {
        lappend unruled $name
        continue
    }
    incr counted
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            set found [sides_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            set good 0
            foreach side $found {
                if {$side in $allowed} { set good 1 }
            }
            if {!$good} {
                lappend wrong "$name on [expr {$found eq {} ? {no edge} : $found}], not $allowed"
            }
        }
    }
    if {!$placed} {
        lappend wrong "$name has no pin"
    }
}
if {[llength $unruled]} {
    report pins FAIL "[llength $unruled] ports have no edge in the plan: [join [lrange $unruled 0 4] {, }]"
} elseif {[llength $wrong]} {
    report pins FAIL "[llength $wrong] pins off their edge: [join [lrange $wrong 0 4] {, }]"
} else {
    report pins PASS "$counted ports on their edges"
}

# MACRO ORIENTATION
proc pin_edge {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set count {W 0 E 0 S 0 N 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set gaps [list W [expr {[$box xMin] - $x0}] E [expr {$x1 - [$box xMax]}] \
            S [expr {[$box yMin] - $y0}] N [expr {$y1 - [$box yMax]}]]
        set best [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict incr count $best
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

proc free_before {inst edge} {
    global macros core_box
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    switch $edge {
        W { set free [expr {$x0 - $cx0}] }
        E { set free [expr {$cx1 - $x1}] }
        S { set free [expr {$y0 - $cy0}] }
        N { set free [expr {$cy1 - $y1}] }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        set across_x [expr {$oy0 < $y1 && $y0 < $oy1}]
        set across_y [expr {$ox0 < $x1 && $x0 < $ox1}]
        if {$edge eq "W" && $across_x && $ox1 <= $x0} { set free [expr {min($free, $x0 - $ox1)}] }
        if {$edge eq "E" && $across_x && $ox0 >= $x1} { set free [expr {min($free, $ox0 - $x1)}] }
        if {$edge eq "S" && $across_y && $oy1 <= $y0} { set free [expr {min($free, $y0 - $oy1)}] }
        if {$edge eq "N" && $across_y && $oy0 >= $y1} { set free [expr {min($free, $oy0 - $y1)}] }
    }
    return [um $free]
}

set wrong {}
if {[dict exists $target blocks]} {
    foreach {name orient} [dict get $target blocks] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend wrong "$name is missing"
        } elseif {[$inst getOrient] ne $orient} {
            lappend wrong "$name is [$inst getOrient], not $orient"
        }
    }
    set state [expr {[llength $wrong] ? "FAIL" : "PASS"}]
    report orientation $state [expr {$state eq "PASS" ? "blocks as planned: [join [dict get $target blocks] { }]" : [join $wrong ", "]}]
} else {
    set faces {}
    foreach inst $macros {
        set edge [pin_edge $inst]
        set free [free_before $inst $edge]
        lappend faces "[$inst getName] [$inst getOrient] pins $edge [format %.1f $free] um"
        if {$free < $pin_face_um} {
            lappend wrong "[$inst getName] ([$inst getOrient]) has its pins on $edge with [format %.1f $free] um in front"
        }
    }
    if {![llength $macros]} {
        report orientation FAIL "no macros found"
    } elseif {[llength $wrong]} {
        report orientation FAIL "pins must face at least $pin_face_um um of logic: [join $wrong {, }]"
    } else {
        report orientation PASS [join $faces ", "]
    }
}

# SCAN CHAINS
proc scan_pin {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        return flop
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return block
    }
    return ""
}

proc single_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        switch [$iterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { set output $iterm }
        }
    }
    return [expr {$inputs == 1 ? $output : ""}]
}

# Follow one chain from a net through buffers, inverters, scan flops and blocks to a scan output port.
# A flop's QN also drives its functional fanout, often through buffers, so
# every branch is searched: scan pins first, then single-input buffers and
# inverters, and a branch that ends elsewhere is dropped.
proc follow {net} {
    set stack [list [list $net 0 0]]
    set seen [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] net flops blocks
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list [$bterm getName] $flops $blocks]
            }
        }
        set scan_next {}
        set other_next {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            switch [scan_pin $iterm] {
                flop {
                    lappend scan_next [list [[$inst findITerm QN] getNet] [expr {$flops + 1}] $blocks]
                }
                block {
                    regsub {^scan_in} [[$iterm getMTerm] getName] scan_out out
                    lappend scan_next [list [[$inst findITerm $out] getNet] $flops [expr {$blocks + 1}]]
                }
                default {
                    set output [single_output $inst]
                    if {$output ne "" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        lappend other_next [list [$output getNet] $flops $blocks]
                    }
                }
            }
        }
        # The stack is last in, first out, so scan pins go on last.
        foreach item [lreverse $other_next] { lappend stack $item }
        foreach item [lreverse $scan_next] { lappend stack $item }
    }
    return [list "" 0 0]
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

# A chain through a partition is counted here once the top wires it; the
# partition's own check covers its inside.
set chains 0
set own {}
set through {}
set open {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    incr chains
    lassign [follow [$bterm getNet]] end flops blocks
    if {$end eq ""} {
        lappend open [$bterm getName]
    } elseif {$blocks} {
        lappend through "[$bterm getName]>$end"
    } else {
        lappend own "[$bterm getName]>$end $flops flops"
    }
}
set expected [dict get $target chains]
set stitched [expr {[llength $own] + [llength $through]}]
set text "$scan_flops scan flops, [llength $own] own chains stitched ([join $own {, }]), [llength $through] through partitions"
if {$chains != $expected} {
    report chains FAIL "$chains scan inputs, the plan has $expected chains"
} elseif {[llength $own] == 0} {
    report chains FAIL "chains are not stitched yet: $text, [llength $open] open ([join $open {, }])"
} elseif {[llength $open]} {
    report chains FAIL "$stitched of $expected chains stitched: $text, open: [join $open {, }]"
} else {
    report chains PASS $text
}

# ROUTING LAYERS
proc level_of {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set wrong {}
set top_layer [dict get $target top_layer]
set route_layers [setting route_layers]
if {$route_layers ne "" && $route_layers ne [list M1 $top_layer]} {
    lappend wrong "settings route signals on [join $route_layers { to }], the plan on M1 to $top_layer"
}
set top_level [level_of $top_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend wrong "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op ni $starts} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend wrong "net [$net getName] on [$layer getName]"
            break
        }
    }
}
set supply_used {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # Via stacks carry small DRC fill on the layers they pass through.
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set name [[$wire getTechLayer] getName]
            if {$name ni $supply_used} { lappend supply_used $name }
        }
    }
}
foreach name $supply_used {
    if {$name ni [dict get $target supply_layers]} {
        lappend wrong "supply straps on $name"
    }
}
if {[dict exists $target supply_required]} {
    foreach name [dict get $target supply_required] {
        if {$name ni $supply_used} {
            lappend wrong "no supply straps on $name"
        }
    }
}
if {[settings_missing layers route_layers]} {
} elseif {[llength $wrong]} {
    report layers FAIL [join [lrange $wrong 0 5] ", "]
} else {
    report layers PASS "signals M1 to $top_layer, supply on [lsort $supply_used]"
}

# CHANNELS AND OUTLINE
if {[dict exists $target blocks]} {
    set blocks {}
    foreach {name orient} [dict get $target blocks] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend blocks $inst }
    }
    set gaps {}
    set wrong {}
    foreach inst $blocks {
        foreach edge {E N} {
            set nearest ""
            lassign [box_of $inst] x0 y0 x1 y1
            foreach other $blocks {
                if {$other eq $inst} continue
                lassign [box_of $other] ox0 oy0 ox1 oy1
                if {$edge eq "E" && $oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x1} { set gap [expr {$ox0 - $x1}] } \
                elseif {$edge eq "N" && $ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} { set gap [expr {$oy0 - $y1}] } \
                else continue
                if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $other $gap] }
            }
            if {$nearest eq ""} continue
            lassign $nearest other gap
            set text "[$inst getName]-[$other getName] [format %.2f [um $gap]]"
            lappend gaps $text
            if {[um $gap] > $channel_max_um} { lappend wrong $text }
        }
    }
    if {[llength $blocks] != [dict size [dict get $target blocks]]} {
        report channels FAIL "[llength $blocks] of [dict size [dict get $target blocks]] partitions found"
    } elseif {[llength $wrong]} {
        report channels FAIL "over $channel_max_um um: [join $wrong {, }]"
    } else {
        report channels PASS "widths in um: [join $gaps {, }]"
    }
    lassign [dict get $target aspect] low high
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set text [format "die %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
    report outline [expr {$ratio >= $low && $ratio <= $high ? "PASS" : "FAIL"}] $text
}

finish
