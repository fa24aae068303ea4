# mda_top clock H-tree: buffers and TopMetal routes from the partitions' clock pins
source flow/mda_top/setup.tcl
read_db $build/place/$design.odb
read_sdc $sdc
set_layout_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set tree_cell sg13g2_buf_16
set tree_master [[ord::get_db] findMaster $tree_cell]
set site_width 0.48
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A buffer of the tree, centred on x in the row that holds y, and kept there
proc place_tree_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::tree_master $name]
  set width [expr {[$::tree_master getWidth] / double($::dbu)}]
  set left [expr {$::core_left + round(($x - $width / 2 - $::core_left) / $::site_width) * $::site_width}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y * $::dbu >= [$box yMin] && $y * $::dbu < [$box yMax] && $left * $::dbu >= [$box xMin] && ($left + $width) * $::dbu <= [$box xMax]} {
      place_inst -name $name -location [list $left [expr {[$box yMin] / double($::dbu)}]] \
        -orientation [$row getOrient] -status FIRM
      return $inst
    }
  }
  error "no row holds $name at ($x, $y)"
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Clock sinks
# Every load of a clock port is a partition clock pin, a register, an SRAM
# clock or a clock gate; anything else would be a clock used as data.
proc clock_loads {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  foreach iterm $loads {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk CLK A_CLK}} { error "$port reaches [[$iterm getInst] getName]/$pin, which is no clock pin" }
  }
  return [list $net $loads]
}
lassign [clock_loads clk] clk_net clk_loads
lassign [clock_loads aclk] aclk_net aclk_loads

set partition_pins {}
set top_sinks {}
foreach iterm $clk_loads {
  if {[[[$iterm getInst] getMaster] getName] eq "mda_channel"} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $partition_pins] != 4} { error "clk reaches [llength $partition_pins] partitions, not four" }

# Partition taps
# The pins west of the centre form one pair and those east of it the other.
# Each pair's branch point lies midway between its two pins, in the first row
# of the north strip above them.
set west_pins {}
set east_pins {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  if {$x < $centre_x} { lappend west_pins $iterm } else { lappend east_pins $iterm }
}
if {[llength $west_pins] != 2 || [llength $east_pins] != 2} { error "partition clock pins are not two on each side of the centre" }

proc branch_point {pins} {
  lassign [pin_centre [lindex $pins 0]] x0 y0
  lassign [pin_centre [lindex $pins 1]] x1 y1
  if {abs($y0 - $y1) > 0.01} { error "the clock pins of a pair are not at one height" }
  list [expr {($x0 + $x1) / 2}] [expr {$y0 + 3.0}]
}
lassign [branch_point $west_pins] west_x strip_y
lassign [branch_point $east_pins] east_x east_y
if {abs(($centre_x - $west_x) - ($east_x - $centre_x)) > 0.5 || abs($east_y - $strip_y) > 0.01} {
  error "the branch points are not mirrored about the centre: $west_x and $east_x"
}
set branch_length [expr {$centre_x - $west_x}]
lassign [pin_centre [lindex $west_pins 0]] pin_x pin_y
set tap_reach [expr {abs($pin_x - $west_x)}]
puts [format "branch points at x = %.2f and %.2f um, %.2f um from the centre; taps %.2f um from them" \
  $west_x $east_x $branch_length $tap_reach]

# Trunk
# A port buffer at the clk pin drives the TopMetal1 trunk up to the root
# buffers at the centre of the die.
set clk_port_box [[[$block findBTerm clk] getBPins] getBBox]
set clk_x [expr {([$clk_port_box xMin] + [$clk_port_box xMax]) / 2.0 / $dbu}]
set trunk [odb::dbNet_create $block htree_trunk]
set port_buffer [place_tree_buffer htree_port [expr {$clk_x - 7.0}] 5.0]
connect $port_buffer A $clk_net
connect $port_buffer X $trunk

# Root and branches
# Three root buffers share the trunk: one for each side and one for the top
# logic. The top's branch follows the west branch out to its branch point and
# comes back along the north strip to a tap near the centre, so its wire
# length, layers and buffers are those of a partition's branch.
# The floorplan kept the centre free for them; that blockage goes now.
set root_y $centre_y
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $centre_x * $dbu && [$box xMax] > $centre_x * $dbu && [$box yMin] < $root_y * $dbu && [$box yMax] > $root_y * $dbu} {
    odb::dbBlockage_destroy $blockage
  }
}
set roots {}
foreach side {west east top} offset {-14.0 14.0 0.0} row_offset {0.0 0.0 3.78} {
  set root [place_tree_buffer htree_root_$side [expr {$centre_x + $offset}] [expr {$root_y + $row_offset}]]
  connect $root A $trunk
  dict set roots $side $root
}

set branch_places [dict create west [list $west_x $strip_y] east [list $east_x $strip_y] \
  top [list [expr {$west_x + 14.0}] [expr {$strip_y + 3.78}]]]
set stage_nets {}
set tap_nets {}
foreach side {west east top} {
  lassign [dict get $branch_places $side] x y
  set branch [place_tree_buffer htree_branch_$side $x $y]
  set net [odb::dbNet_create $block htree_$side]
  connect [dict get $roots $side] X $net
  connect $branch A $net
  lappend stage_nets $net
  set tap_net [odb::dbNet_create $block htree_tap_$side]
  connect $branch X $tap_net
  lappend tap_nets $tap_net
  dict set branches $side $branch
}

foreach iterm $west_pins {
  $iterm disconnect
  $iterm connect [$block findNet htree_tap_west]
}
foreach iterm $east_pins {
  $iterm disconnect
  $iterm connect [$block findNet htree_tap_east]
}

# Top tap
# The tap buffer stands a pair's span east of the top's branch buffer, so the
# top's tap wire is as long as the wire between a partition pair. The
# top's own tree is built later on the tap buffer's output.
lassign [[dict get $branches top] getLocation] branch_left
set top_tap_x [expr {$branch_left / double($dbu) + [$tree_master getWidth] / 2.0 / $dbu + 2 * $tap_reach}]
set tap_buffer [place_tree_buffer htree_tap $top_tap_x $strip_y]
connect $tap_buffer A [$block findNet htree_tap_top]
set clock_top [odb::dbNet_create $block clock_top]
connect $tap_buffer X $clock_top
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $clock_top
}
puts [format "top tap at x = %.2f um, %d top clock sinks" $top_tap_x [llength $top_sinks]]

# aclk
# aclk has its own port buffer and trunk beside clk's, and a root at the
# centre whose tree is built and balanced with the top's clk tree.
set aclk_port_box [[[$block findBTerm aclk] getBPins] getBBox]
set aclk_x [expr {([$aclk_port_box xMin] + [$aclk_port_box xMax]) / 2.0 / $dbu}]
set aclock_port_buffer [place_tree_buffer aclock_port [expr {$aclk_x + 7.0}] 5.0]
set aclock_trunk [odb::dbNet_create $block aclock_trunk]
connect $aclock_port_buffer A $aclk_net
connect $aclock_port_buffer X $aclock_trunk
set aclock_root [place_tree_buffer aclock_root $centre_x [expr {$root_y - 3.78}]]
connect $aclock_root A $aclock_trunk
set aclock_top [odb::dbNet_create $block aclock_top]
connect $aclock_root X $aclock_top
foreach iterm $aclk_loads {
  $iterm disconnect
  $iterm connect $aclock_top
}

# TopMetal2 tracks
# TopMetal2 lines need 5 um to a line wider than 5 um that they run beside
# for over 50 um (the kit's wide-line spacing), which the router's rules
# lack. Only the clock trees route on TopMetal2, so its tracks are laid again
# from the supply straps: a track stays where its wire keeps that spacing
# from every wide strap and the layer's own spacing from the others. Over the
# partitions that leaves the track midway between two straps, and the north
# strip keeps the channel that the power grid left for the branches.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set half_wire [expr {[$top_metal2 getWidth] / 2}]
set wide [expr {round(5.0 * $dbu)}]
set keep_outs {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2} continue
      set spacing [expr {[$box getDY] > $wide ? $wide : [$top_metal2 getSpacing]}]
      lappend keep_outs [list [expr {[$box yMin] - $spacing - $half_wire}] [expr {[$box yMax] + $spacing + $half_wire}]]
    }
  }
}
set grid [$block findTrackGrid $top_metal2]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set tracks {}
for {set index 0} {$index < $y_count} {incr index} {
  set y [expr {$y_origin + $index * $y_step}]
  set free 1
  foreach range $keep_outs {
    if {$y > [lindex $range 0] && $y < [lindex $range 1]} { set free 0; break }
  }
  if {$free} { lappend tracks $y }
}
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $top_metal2]
$grid addGridPatternX $x_origin $x_count $x_step
set start [lindex $tracks 0]
set count 1
foreach y [concat [lrange $tracks 1 end] {{}}] {
  if {$y ne "" && $y == $start + $count * $y_step} { incr count; continue }
  $grid addGridPatternY $start $count $y_step
  if {$y ne ""} { set start $y; set count 1 }
}

# West of the centre the strip carries both stage nets and both tap nets
# side by side.
set strip_tracks [llength [lmap y $tracks { expr {$y > $pin_y * $dbu ? $y : [continue]} }]]
puts "TopMetal2 tracks: [llength $tracks] of $y_count, $strip_tracks in the north strip"
if {$strip_tracks < 4} { error "the north strip has $strip_tracks TopMetal2 tracks, and the branches need 4" }

# Routing of the tree
# Trunks and branches keep to TopMetal1 and TopMetal2, and each stage's nets
# are held to one length within 20 um, so every tap sees the same wire. 20 um
# of TopMetal2 is 2 fF; a tighter bound had the router wind a branch into
# its own tap wire in the north strip.
set tree_nets [concat [list $trunk $aclock_trunk] $stage_nets $tap_nets]
set tree_names [lmap net $tree_nets { $net getName }]
foreach net [concat $clk_net $aclk_net $tree_nets] { $net setSigType CLOCK }
set_net_routing -layers TopMetal1-TopMetal2 $tree_names
set_net_routing -match_length 20 [lmap net $stage_nets { $net getName }]
set_net_routing -match_length 20 [lmap net $tap_nets { $net getName }]

set tree_buffers [lmap inst [$block getInsts] {
  expr {[string match htree_* [$inst getName]] || [string match aclock_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [concat $tree_buffers $tree_names]

# Cells that stood where the buffers went move aside.
detailed_placement
check_placement -verbose

# Tree as placed
foreach name [lsort $tree_buffers] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "%-18s %8.2f %8.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

save_stage $build/htree $design
