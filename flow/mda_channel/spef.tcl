# mda_channel parasitics at each corner, extracted from a routed DEF
source flow/lib/common.tcl
set design mda_channel
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$design/final/$design.def"}]
set stem [file rootname $def]
read_technology {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_def $def

# The platform's rules are nominal. The kit's other rule sets spread about
# 12% either way, which the slow corner takes as its maximum and the fast
# one as its minimum. Each adjust_rc scales the extracted values afresh.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${stem}_typical.spef
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef ${stem}_fast.spef
