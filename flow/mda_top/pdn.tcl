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
# TopMetal1 straps below it.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0

# TopMetal2 straps
# Lines wider than 5 um need 5 um to any TopMetal2 line that runs beside
# them for over 50 um (the kit's wide-line spacing). The wide straps keep
# off the north strip, which is the H-tree's channel, and a narrow pair at
# each edge of the die feeds the rows there: the south one the timestamp
# port buffers, the north one the strip. The south pair keeps the wide-line
# spacing and a micron more from the first wide strap, and the north pair
# ends about 5 um under the core's edge, leaving H-tree tracks on both of
# its sides. Offsets are whole microns: the grid builder moved a pair at
# 1169.36 um down by a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide_width 6.0
set wide_offset 16.0
set wide_spacing 5.0
set pair_width 2.0
set pair_spacing 2.0
set pair_height [expr {2 * $pair_width + $pair_spacing}]
set south_offset [expr {$wide_offset - $wide_width / 2 - $wide_spacing - 1.0 - $pair_height + $pair_width / 2}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set north_offset [expr {floor($core_top - 5.0 - $pair_height + $pair_width / 2)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $wide_width -pitch 40.0 -offset $wide_offset -extend_to_boundary
foreach offset [list $south_offset $north_offset] {
  add_pdn_stripe -grid top -layer TopMetal2 -width $pair_width -spacing $pair_spacing -pitch 40.0 -offset $offset \
    -starts_with POWER -number_of_straps 1 -extend_to_boundary
}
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
# built, so the top's straps stop at their edges. TopMetal2 is blocked from
# the partitions' north edge to the north pair, with the layer's spacing
# and a micron left to the pair.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set blockages {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mda_channel"} continue
  set box [$inst getBBox]
  lappend blockages [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set partition_top [expr {max($partition_top, [$box yMax])}]
}
set die [$block getDieArea]
set channel_top [expr {round(($north_offset - $pair_width / 2 - 1.0) * $dbu) - [$top_metal2 getSpacing]}]
lappend blockages [odb::dbObstruction_create $block $top_metal2 [$die xMin] $partition_top [$die xMax] $channel_top]
pdngen
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/pdn $design
