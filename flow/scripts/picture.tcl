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
# the script of a non-interactive GUI session. Only the cells of the groups
# named in the settings are drawn, in the highlight colours in order (green,
# yellow, magenta, cyan). Cells lose their module names in the flat netlist
# except registers and clock gates, so the groups show where the registers of
# each module went.
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set colour 0
  foreach pattern $picture_groups {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} { gui::highlight_inst [$inst getName] $colour }
    }
    incr colour
  }
  set box [[ord::get_db_block] getBBox]
  set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  save_image -resolution [expr {$size / 640.0}] $::env(PICTURE)
} false
