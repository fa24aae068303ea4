# mda_top timing ECO on the final database: repair on each corner's parasitics, route the touched nets
# SPEF names the parasitics of a corner with CORNER in place of its name,
# for example sign-off's (CORNER is then slow_1p08V_125C or fast_1p32V_m40C,
# given in SPEF_CORNERS as slow and fast's names); the default is the
# hand-off's own.
set corners {slow fast}
source flow/mda_top/setup.tcl
source flow/mda_top/parasitics.tcl
source flow/mda_top/wires.tcl
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
set_layout_rules
set eco $build/eco
file mkdir $eco

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final/${design}_CORNER.spef"}]
set names [expr {[info exists ::env(SPEF_CORNERS)] ? $::env(SPEF_CORNERS) : $corners}]
foreach corner $corners name $names {
  read_spef -corner $corner [string map [list CORNER $name] $spef]
}
report_path_groups $eco/timing_before.rpt

# Repair
# Only new and resized cells move: the rest stay where they were routed.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
remove_fillers
set places [cell_places]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.08
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
clear_touched_wires $places
global_route -end_incremental

# Route and fill again
detailed_route -output_drc $eco/drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $eco/antenna.rpt
puts "wiring faults: [check_wiring]"
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name] || [string match *fill* [[$inst getMaster] getName]]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { incr changed }
}
puts "ECO: $changed cells new or resized"
save_stage $eco $design

corner_parasitics $eco $design
report_path_groups $eco/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/limits.rpt
