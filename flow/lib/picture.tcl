# Picture of a layout from its DEF, in OpenROAD's viewer
# DEF and IMAGE come from the environment, with the macros' names in MACROS.
source flow/lib/common.tcl
read_technology $::env(MACROS)
read_def $::env(DEF)
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -width 2000 $::env(IMAGE)
