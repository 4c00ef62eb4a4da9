set level $::env(LEVEL)
set top $::env(TOP)
set out $::env(LEVEL_DIR)
source flow/common/kit.tcl
source flow/$level/settings.tcl
source flow/scripts/checks.tcl
set_thread_count 4

# PHYSICAL VIEWS
read_lef $tech_lef
foreach vt $place_vt { read_lef [cell_lef $vt] }
foreach macro $macros { read_lef [macro_lef $macro] }

# TIMING VIEWS
# SS is the setup corner and FF the hold corner. A session that writes a
# timing model names one corner in ::corners.
if {![info exists corners]} { set corners {SS FF} }
define_corners {*}$corners
foreach corner $corners {
  foreach vt $place_vt {
    foreach lib [kit_libs $corner $vt] { read_liberty -corner $corner $lib }
  }
  foreach macro $macros { read_liberty -corner $corner [macro_lib $macro] }
}
