# mda_channel routing: global route, repair, antennas, detailed route, fillers
set corners {slow fast}
source flow/mda_channel/setup.tcl
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
sram_hold_margin
set_layout_rules
set_extraction_rules_file $platform/rcx_patterns.rules
file mkdir $build/route

# Layers
# Signals route on Metal2 to Metal5. Metal2 carries most pin access and the
# tracks sit on the cells' own grid, so it keeps the least of its capacity
# for global routing.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Metal1 off the macros' edges
# The macros' LEF covers all of Metal1 with one obstruction, which the router
# keeps 0.18 um from, but the metal inside it at the pin edge is wide and the
# kit's rule M1.e wants 0.22 um. A 1 um strip of Metal1 obstruction round
# each macro keeps signal wires clear of it.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set strip [expr {int(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $strip}]
  set y0 [expr {[$box yMin] - $strip}]
  set x1 [expr {[$box xMax] + $strip}]
  set y1 [expr {[$box yMax] + $strip}]
  odb::dbObstruction_create [ord::get_db_block] $metal1 $x0 $y0 $x1 [$box yMin]
  odb::dbObstruction_create [ord::get_db_block] $metal1 $x0 [$box yMax] $x1 $y1
  odb::dbObstruction_create [ord::get_db_block] $metal1 $x0 $y0 [$box xMin] $y1
  odb::dbObstruction_create [ord::get_db_block] $metal1 [$box xMax] $y0 $x1 $y1
}

# Global route
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
report_path_groups $build/route/global_timing.rpt

# Repair on global routes
repair_design
repair_timing -setup
repair_hold
legalize
global_route -start_incremental
global_route -end_incremental

# Antennas
# A margin of 30% below the ratios leaves room for what detailed routing
# changes.
repair_antennas sg13g2_antennanp -ratio_margin 30
legalize
check_placement -verbose
estimate_parasitics -global_routing
report_path_groups $build/route/global_repaired_timing.rpt
save_stage $build/route global

# Detailed routing starts only on a global route that fits its tracks and
# with setup missed by no more than 3% of the period.
if {![check_routability -report_file $build/route/routability.rpt]} {
  error "global route overflows (see $build/route/routability.rpt): detailed routing not started"
}
set global_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$global_slack < -0.03 * [get_property [get_clocks clk] period]} {
  error "setup misses by [format %.3f $global_slack] ns at global route: detailed routing not started"
}

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build/route/drc.rpt -verbose 1

# Repair on extracted wires
# Each round repairs setup, hold and limits, routes the changes and
# extracts again, and is undone if it loses.
repair_routed_timing -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}

# Fillers
# Plain fill cells only: the decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $build/route/antenna.rpt
save_stage $build/route $design

# Timing on extracted wires
extract_parasitics -for_timing
report_path_groups $build/route/timing.rpt
report_clock_latency > $build/route/clock.rpt
report_clock_skew >> $build/route/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/limits.rpt
report_design_area > $build/route/area.rpt
report_hold_cells $build/route/hold_cells.rpt
