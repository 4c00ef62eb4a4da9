# PARTITIONS
# The hardened partitions are the top's macros. Their views come from their
# own runs, so the kit's view procedures are replaced for them. load.tcl
# reads a macro's Liberty inside its loop over the corners.
set macros {seg_bank fusion}
set partition_rams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set views [expr {[info exists ::env(LEVEL_DIR)] ? [file dirname $::env(LEVEL_DIR)] : "build"}]
proc macro_lef {name} {
  if {$name in $::macros} { return $::views/$name/$name.lef }
  return $::lef_dir/$name.lef
}

proc macro_lib {name} {
  if {$name in $::macros} { return $::views/$name/${name}_$::corner.lib }
  return $::lib_dir/$name.lib
}

# SYNTHESIS
set synth_vt {R L}
set abc_delay_ps 800
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.9

# FLOORPLAN
# The die width is fixed at the outline of RTL freeze, and the channels
# between the bank columns and the middle column take what the partitions
# leave. Each partition's outline comes from its own flow at 56% of its
# measured cell area, so a partition that narrows widens the channels and
# not the die. With the seg_bank of 130.464 x 86.4 um and the fusion of
# 99.792 x 138.24 um:
#   channels  (376.758 - 99.792 - 2 x 130.464) / 2 = 8.01 um, at most 10
#   core      2 x 86.4 + 9.5 = 182.3, rounded up to 676 rows, 182.52 um
#   die       376.758 x (182.52 + 2 x 0.27) = 376.758 x 183.06 um, 2.06:1
# Below fusion the middle column leaves a region of 99.792 x 42.1 um. The
# top's own cells, 680 um2 synthesized and grown by 20%, need 1,457 um2 of
# it at 56%, 14.6 um of its height, and the rest holds repeaters.
set die_width 376.758
set utilization 0.56
set growth 0.20
set core_margin 0.27
set channel_y 9.5          ;# upper to lower bank, under 10 after rounding
set row_halo_x 1.0
set row_halo_y 0.27
set tap_distance 25
set route_layers {M1 M7}

# GLOBAL ROUTE
# OpenROAD's incremental global route stopped the top's setup repair with
# GRT-0228 (an edge usage of 65535, an underflow), so the top repairs on the
# first route's parasitics and then routes again whole.
set grt_incremental 0

# POWER
# The bumps stand on a checkerboard, a column every half bump pitch and a
# row every bump pitch, with VDD and VSS taking turns along both. The M8
# and M9 mesh repeats five times in a bump pitch, so that the straps of
# both rails lie alike under their pads.
set rail_pitch 0.54
set m7_pitch 10.8
set m7_pair 1.6            ;# VSS to VDD strap, centre to centre
set mesh_pitch 10.0
set bump_pitch 50.0
set pad_size 16.0

# Bump sites: as many whole pads as fit on the die, centred on it.
proc bump_sites {width height} {
  global bump_pitch pad_size
  set step [expr {$bump_pitch / 2}]
  set columns [expr {int(($width - $pad_size) / $step) + 1}]
  set rows [expr {int(($height - $pad_size) / $bump_pitch) + 1}]
  set first_x [expr {($width - ($columns - 1) * $step) / 2}]
  set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
  return [list $first_x $first_y $columns $rows]
}

# PLACEMENT
set place_vt {R L}
# Ports whose pins lie over a partition keep their nets unbuffered.
set port_buffer_reach 15
set place_density 0.62
set root_buffer BUFx12f_ASAP7_75t_L

# CLOCK TREE
# The partition clock pins are held off the tree builder and fed like the
# SRAM pins of a partition, each from a buffer of its own that climbs the
# top's tree until the pin leads the top's registers by the partition's own
# insertion at SS and at FF. The views stage writes that insertion beside
# each timing model (the mean register arrival from an ideal edge at clk,
# on the extracted wires), since the model's min and max clock tree paths
# put the FF mean 11 ps high for seg_bank.
set cts_hung_macros {seg_bank fusion}
set cts_feed_passes 2
# A level of the chain is about 17 ps at SS, and in run 099 the pins stood
# up to 16 ps from their targets after the tree. Each pin's buffer then
# takes the size among these that brings it nearest, a step of a few ps.
set cts_feed_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Repair after the tree moved the pins 20 and 25 ps off their targets
# (record 100), so the feeds are placed again on the repaired placement.
set cts_feed_after_repair 1
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {(?n)^insertion_ps ([-0-9.]+)$} $text -> time]} { error "settings: no insertion_ps in $path" }
  return $time
}

if {[info commands clock_tree_synthesis] ne ""} {
  set cts_hung_offsets {}
  foreach block $macros {
    foreach corner {SS FF} {
      dict set cts_hung_offsets $block $corner [view_insertion $views/$block/${block}_$corner.clock]
    }
  }
}

# A partition's insertion is about a third RC wire delay, which is the same
# at both corners, so it grows 1.55 times from FF to SS. LVT buffers grow
# 1.65 to 1.8 times, and with an LVT chain and tree no tap served both
# corners: in run 066 the banks' registers sat 26 to 47 ps before the
# top's at SS and up to 8 ps after them at FF. The top's chain and tree are
# therefore SLVT (1.54 for BUFx16f at a light load). Repair may then use
# SLVT in the top as in the partitions: with every other SLVT cell barred,
# setup repair swapped data-path hold buffers to their SLVT twins and ended
# at -247.1 ps after the tree, where it had reached -48.3 ps.
lappend place_vt SL
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}

# The top's registers sit behind a chain at the clock pin (place.tcl), and
# the partitions tap it. A bank pin must lead the top's mean by its 265 ps
# of insertion at SS and a feed of about 35 ps. The tree below the chain
# takes about 120 ps, so about 180 ps of chain lies between a tap and the
# tree. At 17 ps a stage at SS, 14 stages leave the taps two or three
# stages below the clock pin's own net, whose driver is the SDC's BUFx2
# with about 280 ps of slew.
set clock_delay_cell BUFx16f_ASAP7_75t_SL
set clock_delay_stages 14

# REPORTS
# Groups drawn in their own colours in the placement picture.
set picture_groups {u_fetch_history.* u_update_queue.*}
