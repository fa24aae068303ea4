# mda_top floorplan: outline, partitions, readout SRAMs, rows and pins
source flow/mda_top/setup.tcl
source flow/lib/scan.tcl

read_technology $macros
read_lef $channel_lef
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc
set_layout_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc by_name {a b} { string compare [$a getName] [$b getName] }
proc instances_of {masters} {
  lsort -command by_name [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] in $masters ? $inst : [continue]}
  }]
}

# Outline
set die_width 5916.0
set die_height 1183.0
set edge_channel 10.0
set block_channel 40.0
set north_strip 40.0
set top_region_width 820.0
set site_width 0.48
set row_height 3.78
set core_left 2.40
set core_bottom 0.0
set rows [expr {int(($die_height - $row_height) / $row_height)}]
set core_top [expr {$core_bottom + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
# The hop chains give the row: a partition whose res_out feeds another one is
# outer, and the chain with the lower names lies west. East partitions are
# mirrored so that every SRAM column stays outer and every res_out faces the
# centre.
proc partners {inst pin master} {
  set found {}
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$other getMaster] getName] eq $master} { lappend found $other }
  }
  return [lsort -unique $found]
}

set partitions [instances_of mda_channel]
if {[llength $partitions] != 4} { error "expected four mda_channel instances, found [llength $partitions]" }
set chains {}
foreach inst $partitions {
  set inner [partners $inst res_out_valid mda_channel]
  if {[llength $inner] == 1} { lappend chains [list $inst $inner] }
}
if {[llength $chains] != 2} { error "expected two hop chains of two partitions, found [llength $chains]" }
lassign [lsort -index 0 -command by_name $chains] west_chain east_chain

set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set outer_x $edge_channel
set inner_x [expr {$outer_x + $partition_width + $block_channel}]
set region_left [expr {$inner_x + $partition_width + $block_channel}]
set region_right [expr {$region_left + $top_region_width}]
if {abs($die_width - $region_right - $region_left) > 0.001} {
  error "partitions and top region do not fill the die: top region $region_left to $region_right"
}
if {abs($edge_channel + $partition_height + $north_strip - $die_height) > 0.001} {
  error "partition height $partition_height does not leave the north strip"
}
lassign $west_chain outer inner
place_macro -macro_name [$outer getName] -location [list $outer_x $edge_channel] -orientation R0 -exact
place_macro -macro_name [$inner getName] -location [list $inner_x $edge_channel] -orientation R0 -exact
lassign $east_chain outer inner
place_macro -macro_name [$outer getName] -orientation MY -exact \
  -location [list [expr {$die_width - $outer_x - $partition_width}] $edge_channel]
place_macro -macro_name [$inner getName] -orientation MY -exact \
  -location [list [expr {$die_width - $inner_x - $partition_width}] $edge_channel]

# Readout SRAMs
# One facing pair at the north of the top region, next to the result and
# AXI4-Lite pins: the upper macro R0 with its pins down, the lower one MX with
# its pins up, across a channel of twelve rows for the capture flops. The
# pair spans all but 36 um of the region's width, so a band of 120 um is
# left above it: with the pair against the north strip, the controls,
# configuration and results had no room to turn into the strip and the pins
# (global route overflow 629 against none).
set srams [instances_of $macros]
if {[llength $srams] != 2} { error "expected two readout SRAMs, found [llength $srams]" }
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_x [snap [expr {($region_left + $region_right - $sram_width) / 2}] $site_width]
set sram_north_gap 120.0
set capture_channel [expr {12 * $row_height}]
set upper_y [expr {$core_bottom + floor(($edge_channel + $partition_height - $sram_north_gap - $sram_height - $core_bottom) / $row_height) * $row_height}]
set lower_y [expr {$upper_y - $capture_channel - $sram_height}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_x $lower_y] -orientation MX -exact

foreach inst [concat $partitions $srams] { $inst setPlacementStatus FIRM }

# Rows and keep-outs
# Rows stop 5 um beside every macro and 2 um above and below, which leaves
# one row in the south edge channel for the timestamp port buffers and eight
# in the north strip. Pieces under 20 um go, so the 10 um side channels hold
# no cells.
cut_rows -halo_width_x 5.0 -halo_width_y 2.0 -row_min_width 20.0

# The south edge channel keeps one row, 3.78 um up, flipped so that its VSS
# rail lies at the top. cut_rows takes it from under the partitions, so it
# is made again across the die, and the row at the die edge goes.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round(2 * $row_height * $dbu) - 1} { odb::dbRow_destroy $row }
}
set site [[lindex [$block getRows] 0] getSite]
set site_count [expr {int(($die_width - 2 * $core_left) / $site_width)}]
odb::dbRow_create $block ROW_SOUTH $site [expr {round($core_left * $dbu)}] [expr {round($row_height * $dbu)}] \
  MX HORIZONTAL $site_count [$site getWidth]

# SRAM keep-outs
set keep_out [expr {round(5.0 * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# Clock root
# The root buffers of the clk and aclk trees go at the centre of the die,
# where the H-tree trunk from the south pin meets its TopMetal2 branches.
# Their place is kept free of cells until the tree is built.
set root_half_width [expr {round(20.0 * $dbu)}]
set root_half_height [expr {round(10.0 * $dbu)}]
set root_x [expr {round($die_width / 2 * $dbu)}]
set root_y [expr {round($die_height / 2 * $dbu)}]
odb::dbBlockage_create $block [expr {$root_x - $root_half_width}] [expr {$root_y - $root_half_height}] \
  [expr {$root_x + $root_half_width}] [expr {$root_y + $root_half_height}]

# Pins
# Timestamp pins sit right under the partition pins that they feed. The
# result and AXI4-Lite pins are centred at the north of the top region, and
# the clocks, resets and scan pins at the south centre with clk in the middle.
proc place_on_edge {port x edge} {
  set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
  place_pin -pin_name $port -layer Metal4 -location [list [snap $x 0.48] $y] -force_to_die_boundary
}
proc ports_like {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    expr {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL" ? $name : [continue]}
  }]
  lsort -dictionary $names
}

foreach port [ports_like ts*] {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "mda_channel" ? $iterm : [continue]}
  }]
  if {[llength $sinks] != 1} { error "$port does not lead straight to one partition pin" }
  set box [[lindex $sinks 0] getBBox]
  place_on_edge $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]] south
}

set centre [expr {($region_left + $region_right) / 2}]
set north_pitch 3.84
set result_ports [ports_like res_*]
set axi [ports_like s_axi_*]
set x [expr {$centre - $north_pitch * ([llength $result_ports] + [llength $axi] + 4) / 2}]
foreach port [concat $result_ports {{} {} {} {}} $axi] {
  if {$port ne ""} { place_on_edge $port $x north }
  set x [expr {$x + $north_pitch}]
}

set south_pitch 4.8
proc chain_ports {bits} { concat {*}[lmap bit $bits { list "scan_in\[$bit\]" "scan_out\[$bit\]" }] }
set west_side [concat rst_n scan_en [chain_ports {16 17 0 1 2 3 4 5 6 7}]]
set east_side [concat aclk aresetn scan_mode [chain_ports {18 19 8 9 10 11 12 13 14 15}]]
place_on_edge clk $centre south
set x $centre
foreach port $west_side { place_on_edge $port [set x [expr {$x - $south_pitch}]] south }
set x $centre
foreach port $east_side { place_on_edge $port [set x [expr {$x + $south_pitch}]] south }

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Scan flops
# Every flop takes its scan twin before the power grid, and the chains are
# stitched by location after global placement.
puts "scan flops: [swap_scan_flops scan_en]"

save_stage $build/floorplan $design
