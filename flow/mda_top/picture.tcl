# Picture of a mda_top layout from its DEF, in OpenROAD's viewer
# DEF and IMAGE come from the environment, with the partition's LEF in CHANNEL_LEF.
source flow/lib/common.tcl
read_technology {RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $::env(CHANNEL_LEF)
read_def $::env(DEF)

# The supply straps would cover the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
save_image -width 1200 $::env(IMAGE)
