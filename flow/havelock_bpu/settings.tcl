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
# The die is the sum of its parts. Each partition's outline comes from its
# own flow at 56% of its measured cell area, and the top adds two bank
# columns and the middle column, with plain channels between them. On the
# seg_bank of 130.464 x 86.4 um and the fusion of 99.792 x 140.4 um:
#   width  2 x (130.464 + 8.0) + 99.792 = 376.72, on the site grid 376.758 um
#   core   2 x 86.4 + 9.5 = 182.3, rounded up to 676 rows, 182.52 um
#   die    376.758 x (182.52 + 2 x 0.27) = 376.758 x 183.06 um, 2.06:1
# Below fusion the middle column leaves a region of 99.792 x 42.1 um. The
# top's own cells, 680 um2 synthesized and grown by 20%, need 1,457 um2 of
# it at 56%, 14.6 um of its height, and the rest holds repeaters.
set utilization 0.56
set growth 0.20
set core_margin 0.27
set channel_x 8.0          ;# bank column to middle column
set channel_y 9.5          ;# upper to lower bank, under 10 after rounding
set row_halo_x 1.0
set row_halo_y 0.27
set tap_distance 25
set route_layers {M1 M7}

# POWER
set rail_pitch 0.54
set m7_pitch 10.8
set mesh_pitch 12.0
set bump_pitch 50.0
set pad_size 16.0

# PLACEMENT
set place_vt {R L}
set place_density 0.62
set root_buffer BUFx12f_ASAP7_75t_L

# REPORTS
# Groups drawn in their own colours in the placement picture.
set picture_groups {u_fetch_history.* u_update_queue.*}
