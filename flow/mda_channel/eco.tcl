# mda_channel ECO on the routed database: repairs of the last violations
set corners {slow fast}
source flow/mda_channel/setup.tcl
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
sram_hold_margin
set_layout_rules
set_extraction_rules_file $platform/rcx_patterns.rules
set eco $build/eco
file mkdir $eco

# Parasitics of the routed layout at each corner, as sign-off reads them
foreach corner $corners {
  read_spef -corner $corner $build/route/${design}_$corner.spef
}
report_path_groups $eco/timing_before.rpt

# Cells as they stand, to find the nets that the round touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Round
# The port paths can't hold both ends of their budgets at once: the fast
# corner's minimum asks for about 2.7 times as much at the slow corner, as
# much as the maximum leaves. The minimum stands, because hold fails at any
# clock, and the maximum may give way where the outside of the path has
# room for it. Setup repair follows for any other end.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -allow_setup_violations
repair_timing -setup
legalize

# Every net on a cell that is new, resized or moved is routed anew.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed anew"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $eco/drc.rpt -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $eco/antenna.rpt
save_stage $eco $design

extract_parasitics -for_timing
report_path_groups $eco/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/limits.rpt
report_hold_cells $eco/hold_cells.rpt
