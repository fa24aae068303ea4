# mda_top routing: antenna cells at the partitions, global route, antenna repair, detailed route
set corners {slow fast}
source flow/mda_top/setup.tcl
source flow/mda_top/parasitics.tcl
source flow/mda_top/wires.tcl
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
set_layout_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/route
file mkdir $reports

# Antenna cells at the partitions
# The partition's abstract carries no antenna areas, so the router cannot
# see the gates behind its pins. A diode goes beside each partition input,
# and beside each top gate that a partition output drives, on every net that
# spans 100 um or more. Shorter nets (timestamps, hops) hold too little metal
# to break the ratio of 200 on any gate. The H-tree taps get none: their
# driver joins the clock pin on the same TopMetal2 wire that collects the
# charge.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode "partition_antenna_$::count"]
  incr ::count
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mda_channel"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set span [$net getTermBBox]
    if {[$span dx] + [$span dy] < 100 * $dbu} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[box_centre [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          add_diode $net {*}[box_centre [$load getBBox]]
        }
      }
    }
  }
}
puts "partition antenna cells: $count"
global_connect
detailed_placement
check_placement -verbose

# Global route
# Hold into the SRAMs keeps the clock tree's extra 0.05 ns until the
# extraction.
set_clock_uncertainty -hold 0.1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name == A_CLK || name == B_CLK"]

# Signals use Metal2 to TopMetal1, and TopMetal2 is kept for the supply and
# the clock. Metal2 keeps some room for the cells' pin access; the crossing
# of the SRAM band and the turn into the north strip need the rest. Wires
# keep to the tracks: the global router would otherwise lay closer tracks on
# the upper layers as a last resort, and TopMetal2 has only those that the
# H-tree script left clear of the wide supply straps.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal2
source flow/mda_top/strap_band.tcl
set_global_routing_layer_adjustment Metal2-TopMetal2 0.0
set_global_routing_layer_adjustment Metal2 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose -keep_to_tracks

# Timing on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -start_incremental
global_route -end_incremental -keep_to_tracks

# Antenna repair on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_path_groups $reports/timing_global.rpt
save_stage $build/grt $design

# Detailed route
# TopMetal2 carries only supply straps and the H-tree, whose nets keep the
# layers that the H-tree script gave them. The H-tree goes first: its
# trunks and branches share the north strip's few TopMetal2 tracks, where a
# later start once left a branch shorted to its own tap wire.
set tree_nets [lmap net [$block getNets] { expr {[string match htree_* [$net getName]] || [string match aclock_trunk [$net getName]] ? [$net getName] : [continue]} }]
detailed_route -output_drc $reports/drc.rpt -first_nets $tree_nets
source flow/mda_top/routed_balance.tcl

# Repair on extracted wires
# Routes that climb over the SRAMs come out longer than their global
# routes. Setup, hold and the limits are repaired once more on the
# extraction of each corner, and the touched nets routed again. Hold keeps
# 0.08 ns: sign-off, which extracts the same wires itself and takes each
# corner alone, read an input-port path 0.06 ns worse than the flow.
set_clock_uncertainty -hold 0.05 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name == A_CLK || name == B_CLK"]
corner_parasitics $reports $design
set before [cell_places]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.08
detailed_placement
clear_touched_wires $before
global_route -end_incremental -keep_to_tracks
detailed_route -output_drc $reports/drc.rpt -first_nets $tree_nets
puts "wiring faults: [check_wiring]"
check_antennas -report_file $reports/antenna.rpt
foreach band $strap_bands { odb::dbObstruction_destroy $band }
save_stage $build/route $design

# Reports on the extraction, which comes after the database since it drops
# the router's patches
corner_parasitics $reports $design
report_path_groups $reports/timing.rpt
