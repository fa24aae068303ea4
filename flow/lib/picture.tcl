# Picture of a layout from its DEF, in OpenROAD's viewer
# DEF and IMAGE come from the environment, with the macros' names in MACROS.
source flow/lib/common.tcl
read_technology $::env(MACROS)
read_def $::env(DEF)

# The supply straps would cover the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1200 $::env(IMAGE)
