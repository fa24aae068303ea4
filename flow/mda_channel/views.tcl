# mda_channel views for the top: LEF abstract and one Liberty view a corner
# Each corner runs in a session of its own (CORNER from the environment), so
# no view takes another corner's clock-to-output.
source flow/mda_channel/setup.tcl
read_db $build/final/$design.odb
set views $build/views
file mkdir $views

# Constraints without the port drivers
# A driving cell on clk would be counted into every arc of the view.
set text [split [read [open $sdc]] "\n"]
set file [open $views/func_$corner.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $text {^\s*set_driving_cell}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc $views/func_$corner.sdc
set_layout_rules
read_spef $build/final/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
