# mda_top power grid
source flow/mda_top/setup.tcl

read_db $build/floorplan/$design.odb
read_sdc $sdc
set_layout_rules

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# TopMetal2 covers the whole die and carries the top's supply pins. The top
# region, the channels and the north strip have their own Metal1 rails and
# TopMetal1 straps below it. A narrow TopMetal2 pair over the south edge row
# feeds the timestamp port buffers under the partitions.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 16.0 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 3.3 \
  -starts_with POWER -number_of_straps 2 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps
# that cross them.
define_pdn_grid -name partitions -macro -cells mda_channel -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Readout SRAMs
# Metal5 straps cross the macros' Metal4 supply pins and meet the top
# region's TopMetal1 straps above them.
define_pdn_grid -name srams -macro -cells $macros
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# The partitions' own TopMetal1 lies under a blockage while the grid is
# built, so the top's straps stop at their edges.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mda_channel"} continue
  set box [$inst getBBox]
  lappend blockages [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/pdn $design
