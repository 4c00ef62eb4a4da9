source flow/common/load.tcl
source flow/common/scan.tcl
read_db $out/3_pdn.odb
read_sdc_strict $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set_dont_use $place_dont_use

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# SCAN
# The top's two chains are stitched on the first pass's locations, before
# the timer has built its graph.
stitch_chains

# ROOT BUFFERS
# Nothing of the top can stand over fusion, and repair puts the first buffer
# of a long pin net wherever its Steiner point legalizes, sometimes across
# the die. A pin net that feeds partitions on both sides of fusion therefore
# gets its root buffers at chosen points, which repair may not move or
# resize. Global placement moves the roots, so they are put back after it.
set roots {}
proc plant_root {net loads name x y} {
  insert_buffer -net $net -load_pins $loads -buffer_cell $::root_buffer -location [list $x $y] -buffer_name $name
  lappend ::roots $name $x $y
}

# Every input pin on a net except those of the root buffers already planted.
proc other_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {![string match "*_root*" [get_full_name $pin]]} { lappend loads $pin }
  }
  return $loads
}

set block [ord::get_db_block]
set left_x [expr {[ord::dbu_to_microns [[[$block findInst u_seg_bank0] getBBox] xMax]] + 4.0}]
set right_x [expr {[ord::dbu_to_microns [[[$block findInst u_seg_bank2] getBBox] xMin]] - 4.0}]
set north_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - 3.0}]

# The reset pin needs no roots. It feeds only the six pin registers, each
# of which drives one partition pin or the top's entry register.

# fetch_addr[5] enters over the middle of fusion and splits to the tops of
# the two channels, one root for the banks on each side.
plant_root {fetch_addr[5]} [get_pins {u_seg_bank2/fetch_addr5 u_seg_bank3/fetch_addr5}] fetch_root_east $right_x $north_y
plant_root {fetch_addr[5]} [other_loads {fetch_addr[5]}] fetch_root_west $left_x $north_y

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# ROOTS BACK IN PLACE
foreach {name x y} $roots {
  place_inst -name [get_full_name [get_cells ${name}*]] -location [list $x $y] -status PLACED
  set_dont_touch [get_cells ${name}*]
}

# SCAN ENABLE ROOT
# scan_en enters on the west edge, and the upper east bank takes it at the
# die's north edge. No horizontal layer crosses a partition, so a single net
# to both upper banks overflowed over fusion in global route. The east banks
# get a buffer at the foot of the east channel, and their wire runs through
# the top region below fusion. It goes in after global placement, which
# would move it, and without dont_touch, which stops the repair of scan_en.
set foot_y [expr {[ord::dbu_to_microns [[[$block findInst u_fusion] getBBox] yMin]] - 4.0}]
insert_buffer -net scan_en -load_pins [get_pins {u_seg_bank2/scan_en u_seg_bank3/scan_en}] -buffer_cell $root_buffer \
  -location [list $right_x $foot_y] -buffer_name scan_root_east

# CLOCK DELAY
# Each partition pin must lead the top's registers by the partition's own
# insertion, which is more than the top's tree is deep. A chain of small
# buffers at the clock pin therefore delays every top register, and the
# clock tree stage feeds each partition pin from the chain stage that suits
# it. The chain cell is not in the tree builder's list: the builder skips a
# net of one sink and builds the register tree below the chain, but it
# would stop at a net driven by a cell of its own list.
set register_clocks {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} { lappend register_clocks $pin }
}
set clock_x [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] xMin]]
insert_buffer -net clk -load_pins $register_clocks -buffer_cell $clock_delay_cell -location [list $clock_x 1.0] \
  -buffer_name clock_delay_0 -net_name clock_delay_0

# Each further stage goes in below the last, where the net has every
# register load, since the buffer inserter refuses a net of one load.
for {set stage 1} {$stage < $clock_delay_stages} {incr stage} {
  insert_buffer -net [get_nets -of_objects [lindex $register_clocks 0]] -buffer_cell $clock_delay_cell \
    -location [list $clock_x [expr {1.0 + 0.54 * $stage}]] -buffer_name clock_delay_$stage -net_name clock_delay_$stage
}
# A cell under dont_touch gets no supply from later global_connect calls.
global_connect
set_dont_touch [get_cells clock_delay_*]
puts "place: [llength $register_clocks] top clock pins behind $clock_delay_stages chain stages of $clock_delay_cell"

# PARTITION BUDGETS
# The placed views of the partitions often ask less at an input than their
# budget allows, and repair then leaves the top late against the budget.
# After the top's own repair, each partition input is held to its input
# delay from the partition's own SDC by a set_max_delay and repaired once
# more. The exceptions are taken off again before detailed placement.
proc partition_budgets {sdc} {
  set reader [interp create]
  $reader eval {rename source source_file}
  foreach command {create_clock set_clock_uncertainty get_clocks set_propagated_clock set_timing_derate
                   get_lib_cells set_case_analysis set_load all_outputs all_inputs set_driving_cell at_mean_arrival
                   set_false_path get_pins get_nets} {
    $reader alias $command list
  }
  $reader alias source list
  $reader alias get_ports return -level 0
  $reader alias set_input_delay record_budget $reader
  $reader alias set_output_delay list
  $reader eval [list set sdc_file $sdc]
  $reader eval {
    set budgets {}
    unset -nocomplain ::env(SIGNOFF_MODE)
    source_file $sdc_file
  }
  set budgets [$reader eval {set budgets}]
  interp delete $reader
  return $budgets
}

proc record_budget {reader args} {
  set max [lsearch -exact $args -max]
  if {$max < 0} return
  $reader eval [list lappend ::budgets [lindex $args [expr {$max + 1}]] [lindex $args end]]
}

proc hold_to_budgets {margin} {
  set period [get_property [get_clocks clk] period]
  set budgets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::macros} continue
    foreach {delay ports} [partition_budgets constraints/$master.sdc] {
      foreach port $ports {
        if {[string match scan_* $port]} continue
        set patterns [list [$inst getName]/$port [$inst getName]/$port\[*\]]
        foreach pin [get_pins -quiet $patterns] {
          set required [pin_required $pin rise fall]
          if {$required ne "" && $delay < $required} { lappend budgets $pin [expr {$delay - $margin}] }
        }
      }
    }
  }

  # A max delay is timed without the clock tree delay of the partition's
  # model, which its setup check counts (202.2 ps in seg_bank), and a view's
  # setup time differs between edges by up to 27 ps. Each edge of a pin is
  # therefore held to the period first, and its limit then follows from the
  # required time that this gives.
  # set_max_delay reads the text of every calling frame as a list, which the
  # loops above are not.
  set held {}
  foreach {pin delay} $budgets {
    set_max_delay $period -rise_to $pin
    set_max_delay $period -fall_to $pin
    lappend held $pin
  }
  set limits {}
  foreach {pin delay} $budgets {
    lappend limits [expr {$delay + $period - [pin_required $pin rise]}] [expr {$delay + $period - [pin_required $pin fall]}] $pin
  }
  foreach {rise fall pin} $limits {
    set_max_delay $rise -rise_to $pin
    set_max_delay $fall -fall_to $pin
  }
  puts "budgets: [llength $held] partition inputs held to their input delay less $margin ps during repair"
  return $held
}

# Earliest required time at a pin over the given edges, or nothing where no
# check reaches it.
proc pin_required {pin args} {
  set required {}
  foreach edge $args {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$arrival eq "" || $slack eq "" || abs($slack) > 1e6} continue
    lappend required [expr {$arrival + $slack}]
  }
  if {![llength $required]} { return "" }
  return [tcl::mathfunc::min {*}$required]
}

# REPAIR
# The top has few failing endpoints, so timing repair takes all of them.
# Buffer removal would take out the root buffers in spite of dont_touch
# (ODB-0373), and synthesis buffers are already gone. Gate cloning copies
# the roots onto the pin nets.
estimate_parasitics -placement
# Design-rule repair leaves a net under case analysis alone, so scan_en,
# which every mode holds constant, is freed while slew, capacitance and
# fanout are repaired, and held again for timing repair.
set scan_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
unset_case_analysis [get_ports scan_en]
# PORT BUFFERS (flow/common/ports.tcl), after the roots and the chains,
# which name the nets at the pins. Ports whose pins lie over a partition
# keep their nets.
# buffer_ports leaves fetch_addr[5] alone, whose loads are the two roots
# under dont_touch (RSZ-0085), so its buffer goes in by hand, in the rows
# north of fusion under its pin.
source flow/common/ports.tcl
if {![info exists port_buffer]} { set port_buffer BUFx4f_ASAP7_75t_R }
buffer_ports_near_rows $port_buffer
set fetch_pin [[$block findBTerm {fetch_addr[5]}] getBBox]
foreach {name x y} $roots { unset_dont_touch [get_cells ${name}*] }
insert_buffer -net {fetch_addr[5]} -load_pins [get_pins {fetch_root_*/A}] -buffer_cell $port_buffer \
  -location [list [ord::dbu_to_microns [$fetch_pin xMin]] [expr {$north_y + 1.5}]] -buffer_name fetch_port
foreach {name x y} $roots { set_dont_touch [get_cells ${name}*] }
repair_design
set_case_analysis [dict get {func 0 shift 1} $scan_mode] [get_ports scan_en]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_gate_cloning

# REBUFFER CHAINS
# Repair can string buffers in series on one side path (six BUFx3 after the
# fetch take in one run). A rebuffer whose only load is another rebuffer is
# removed, and the endpoints are repaired once more.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
    lappend chained [get_full_name $inst]
  }
}
puts "place: [llength $chained] chained rebuffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_gate_cloning
}

# BUDGET REPAIR
# The partition inputs are held 60 ps inside their budgets. Ideal clocks
# show none of the 30 ps of skew that a budget allows, and in run 091 the
# routed channel wires to the upper banks took up to 37 ps more than their
# placement estimate.
# Only threshold swaps are allowed here, because they move no cell. Sizing
# and buffering on the update queue's outputs move cells beside the west
# channel, and with them the routing of the fetch wires into
# u_fetch_history.a2, which have a few ps of margin.
set budget_margin_ps 60
set held [hold_to_budgets $budget_margin_ps]
repair_timing -setup -sequence vt_swap -skip_last_gasp
unset_path_exceptions -setup -rise_to $held
unset_path_exceptions -setup -fall_to $held
foreach {name x y} $roots { unset_dont_touch [get_cells ${name}*] }

# DETAILED PLACEMENT
# Repair can leave a buffer over a partition, where there are no rows, and
# the nearest row may be half of fusion's width away.
detailed_placement -max_displacement {60 80}

# Legalization can move a repair buffer tens of um from its wire, so the
# failing endpoints are repaired once more on the legal placement.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis [dict get {func 0 shift 1} $scan_mode] [get_ports scan_en]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_gate_cloning
detailed_placement -max_displacement {60 80}
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_constrained
check_macros
check_supply {VDD VSS}

# REPORTS
source flow/scripts/reports.tcl
placement_report $out/reports/place.txt
write_db $out/4_place.odb
