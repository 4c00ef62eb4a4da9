# Needs a Qt platform without a display (QT_QPA_PLATFORM=offscreen).
set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source flow/common/kit.tcl
source flow/$level/settings.tcl
read_lef $tech_lef
foreach vt $place_vt { read_lef [cell_lef $vt] }
foreach macro $macros { read_lef [macro_lef $macro] }
read_db $out/$::env(PICTURE_DB)

# The display controls work only inside the GUI, so the drawing runs as
# the script of a non-interactive GUI session.
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 640.0}] $::env(PICTURE)
} false
