# Release 1.1 top: final database and DEF, netlist, parasitics per corner, merged GDS
set corners {slow fast}
source flow/mda_top_eco/setup.tcl
read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
set_layout_rules
set final $build/final
file mkdir $final

# Checks
check_placement -verbose
detailed_route -check_only -output_drc $final/drc.rpt
check_antennas -report_file $final/antenna.rpt

# Hold buffers
# Hold repair names its cells hold*, so their share of the cell area is
# counted by name, fill and partitions left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set file [open $final/hold_buffers.rpt w]
puts $file [format "hold buffers %d, %.0f um2 of %.0f um2 cell area (%.2f%%, limit 2%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $file

# Database, DEF and netlist
# These are written before extraction, which drops the router's patches. The
# database takes its name at the end, since it is make's target.
write_db $final/$design.odb.new
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v

# Parasitics, and timing on them one corner at a time as sign-off reads it
corner_parasitics $final $design
report_path_groups $final/timing.rpt
report_clock_skew > $final/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/limits.rpt

# Merged GDS
# The partitions come as their own GDS, the SRAMs and cells as the kit's.
# Without the partition's GDS there is none, and make's target fails.
set channel_gds $::env(CHANNEL_GDS)
file delete $final/$design.gds
if {![file exists $channel_gds]} {
  puts "no merged GDS: the partition has no $channel_gds"
} else {
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
  foreach macro $macros { lappend lefs [macro_view $macro lef {}] }
  lappend lefs $channel_lef
  set layouts [list $platform/gds/sg13g2_stdcell.gds]
  foreach macro $macros { lappend layouts $platform/gds/$macro.gds }
  lappend layouts $channel_gds
  exec klayout -zz -r flow/mda_top/stream.py -rd in_def=$final/$design.def -rd out_gds=$final/$design.gds \
    -rd lefs=[join [lmap path $lefs { file normalize $path }]] \
    -rd layouts=[join [lmap path $layouts { file normalize $path }]] \
    -rd layer_map=$platform/sg13g2.map -rd top=$design >@ stdout 2>@ stderr
}

file rename -force $final/$design.odb.new $final/$design.odb
