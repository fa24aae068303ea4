# mda_top: names, views and constraints for every stage
source flow/lib/common.tcl

set design mda_top
set build build/$design
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design/func.sdc"}]

# The partition's abstract: its own views once it has placed, else the
# provisional one made from its outline and pin plan.
set channel_lef $::env(CHANNEL_LEF)
set channel_lib $::env(CHANNEL_LIB)

# Corners
# Placement works at the slow corner alone. From the clock tree on, a stage
# sets corners to {slow fast} before it sources this file, so that hold is
# repaired where it is shortest. The partition's fast view lies beside its
# slow one.
if {![info exists corners]} {
  set corners {slow}
}
set_thread_count $::env(THREADS)
if {[llength $corners] == 1} {
  read_corner_libraries slow $macros
  read_liberty $channel_lib
} else {
  define_corners {*}$corners
  foreach corner $corners {
    set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set srams [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
      read_liberty -corner $corner [macro_view $macro lib $srams]
    }
    set view [string map [list _slow.lib _$corner.lib] $channel_lib]
    if {![file exists $view]} { error "the partition has no $corner view beside $channel_lib" }
    read_liberty -corner $corner $view
  }
}
