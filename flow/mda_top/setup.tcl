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

set_thread_count $::env(THREADS)
read_corner_libraries slow $macros
read_liberty $channel_lib
