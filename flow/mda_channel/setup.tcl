# mda_channel: names, views and constraints for every stage
source flow/lib/common.tcl

set design mda_channel
set build build/$design
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design/func.sdc"}]

set_thread_count $::env(THREADS)
read_corner_libraries $corner $macros
