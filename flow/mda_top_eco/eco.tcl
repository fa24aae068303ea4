# Release 1.1: functional ECO on release 1.0's final top
#
# The cones that the patched synthesis gives the added registers come in as
# new cells; every 1.0 cell stays where it is. Two rounds: the new cells are
# placed, clocked, put on a scan chain and routed, then timing is repaired on
# the extracted layout and the changed nets routed again.
set corners {slow fast}
source flow/mda_top_eco/setup.tcl
read_db $start
set ::clock_tree_built 1
read_sdc $sdc
set_layout_rules
set eco $build/eco
file mkdir $eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start
set before [cell_places]
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2-TopMetal2 0.0
set_global_routing_layer_adjustment Metal2 0.15
set tree_nets [lmap net [$block getNets] {
  expr {[string match htree_* [$net getName]] || [string match aclock_trunk [$net getName]] ? [$net getName] : [continue]}
}]
# Pins of every signal net, to tell a net that only gained loads, whose
# wire stays and gets a branch, from one that lost a pin, whose wire would
# then end in the open and is routed afresh
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] { lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend list [$bterm getName] }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc clear_lost_wires {pins_before} {
  set cleared 0
  set names {}
  set kept 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name]} continue
    set old [dict get $pins_before $name]
    if {$old eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    set lost 0
    foreach pin $old {
      if {[lsearch -exact -sorted $pins $pin] < 0} { set lost 1 }
    }
    set wire [$net getWire]
    if {$lost && $wire ne "NULL"} {
      if {[$net isDoNotTouch]} { error "$name is dont_touch and lost a pin" }
      odb::dbWire_destroy $wire
      incr cleared
      lappend names $name
    } elseif {!$lost} {
      incr kept
    }
  }
  puts "wires cleared on $cleared nets that lost a pin; $kept nets keep their wire and gain loads"
  return $names
}

set pins_start [net_pins]
remove_fillers
global_route -start_incremental

# Edits from the patched netlist
set new_cells {}
set new_nets {}
set clocked {}
proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  return $net
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc eco_instance {name master} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "cannot make $name of $master" }
  lappend ::new_cells $cell
  return $cell
}

proc eco_connect {name pin net} {
  set cell [[ord::get_db_block] findInst $name]
  [$cell findITerm $pin] connect $net
}

# An input port's logic is fed after its port buffer, as the 1.0 logic is
proc eco_port_source {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return [[$cell findITerm X] getNet]
    }
  }
  return $net
}

proc eco_register_net {name pin} {
  set cell [[ord::get_db_block] findInst $name]
  if {$cell eq "NULL"} { error "no register $name in the start layout" }
  set iterm [$cell findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_net "${name}_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_clock {name peers} {
  lappend ::clocked [list $name $peers]
}

# An output port leaves its 1.0 driver for a port buffer of the kind that
# drives the other outputs, and a tie left without loads goes
proc port_buffer_master {} {
  set counts [dict create]
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} { dict incr counts [$master getName] }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc eco_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  set suffix [string map {[ _ ] {}} $name]
  set buffer [eco_instance eco_output_$suffix [port_buffer_master]]
  set out [eco_net eco_port_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $port connect $out
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      puts "removed [$driver getName] ([[$driver getMaster] getName]) that drove $name"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}

source $eco/cones.tcl
puts "ECO: [llength $new_cells] cells and [llength $new_nets] nets from the cones"

# Routing layers
# TopMetal1 and TopMetal2 carry the H-tree and the grid's straps and stay as
# they are, so new nets keep below TopMetal1. A 1.0 net that has wires
# there is tapped only where no other net of its signal lies within 400 um,
# since its new branch may climb to them.
set upper_penalty [expr {400 * $dbu}]
set upper_nets [dict create]
foreach name $eco_upper_nets { dict set upper_nets $name 1 }


# Placement of the new cells
# The cones start together at the mean place of the 1.0 registers that they
# read, then each cell moves to the mean of its neighbours a few times. A 1.0
# signal counts at the driver of its tap, and before each move every input
# takes the nearest tap of its signal: a port or register that the cones read
# often reaches its 1.0 loads through a buffer tree whose first net lies far
# away (aresetn enters at the south edge, the register file sits at the north
# one). The legalizer then finds free sites nearby with every 1.0 cell locked.
proc is_buffer {cell} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]
}

proc is_start_cell {cell} {
  return [dict exists $::before [$cell getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}

proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {} || ![is_buffer $driver] || ![is_start_cell $driver]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $cell] && [is_start_cell $cell]} {
        set out [[$cell findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

proc port_place {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Where a 1.0 net is tapped: its driver, or its port
proc tap_place {net} {
  set driver [net_driver $net]
  if {$driver ne {}} { return [$driver getLocation] }
  return [port_place $net]
}

proc retap {cell} {
  lassign [$cell getLocation] x y
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $::start_nets [$net getName]]} continue
    set best {}
    set candidates [tree_nets [tree_root $net]]
    if {[llength $candidates] > 1 && [net_driver [lindex $candidates 0]] eq {}} {
      set candidates [lrange $candidates 1 end]
    }
    foreach candidate $candidates {
      set place [tap_place $candidate]
      if {$place eq {}} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {[dict exists $::upper_nets [$candidate getName]]} {
        set distance [expr {$distance + $::upper_penalty}]
      }
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
    }
    if {$best ne {} && [lindex $best 1] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
    }
  }
}

# A 1.0 net with wires on TopMetal1 comes down to each of its loads, so a
# new load beside one of them joins it there without a new via to TopMetal1
proc nearest_load {net cell} {
  lassign [$cell getLocation] x y
  set best {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_start_cell $other]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance [list $ox $oy]] }
  }
  return [lindex $best 1]
}

proc neighbour_places {cell} {
  set places {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $::start_nets [$net getName]] && [$iterm isInputSignal]} {
      set place [tap_place $net]
      if {[dict exists $::upper_nets [$net getName]]} {
        set place [nearest_load $net $cell]
      }
      if {$place ne {}} { lappend places $place }
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $cell && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend places [[$other getInst] getLocation]
      }
    }
    set place [port_place $net]
    if {$place ne {}} { lappend places $place }
  }
  return $places
}

set sources {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $start_nets [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver ne {} && [string match *df* [[$driver getMaster] getName]]} { lappend sources [$driver getLocation] }
  }
}
if {$sources eq {}} { error "the cones read no 1.0 register to place them by" }
set x 0
set y 0
foreach place $sources {
  incr x [lindex $place 0]
  incr y [lindex $place 1]
}
foreach cell $new_cells {
  $cell setLocation [expr {$x / [llength $sources]}] [expr {$y / [llength $sources]}]
  $cell setPlacementStatus PLACED
}

for {set pass 0} {$pass < 8} {incr pass} {
  foreach cell $new_cells {
    retap $cell
    set places [neighbour_places $cell]
    if {$places eq {}} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $cell setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  }
}
foreach cell $new_cells {
  retap $cell
}

proc legalize_new {} {
  set held {}
  foreach cell [[ord::get_db_block] getInsts] {
    if {[$cell getPlacementStatus] in {PLACED FIRM}} {
      if {[dict exists $::before [$cell getName]] && [dict get $::before [$cell getName]] eq [list [[$cell getMaster] getName] {*}[$cell getLocation]]} {
        lappend held [list $cell [$cell getPlacementStatus]]
        $cell setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach pair $held {
    [lindex $pair 0] setPlacementStatus [lindex $pair 1]
  }
}
global_connect
legalize_new

# Clock and scan of each added register
# It takes the aclk leaf of the nearest 1.0 register of its module and
# goes onto that register's scan chain just ahead of it, with its scan
# enable. The shift path into the neighbour then starts at the new flop.
# A neighbour qualifies only if its leaf has room under the constraints'
# fanout limit and its scan input has no wire on TopMetal1, which the
# scan net would lose when it is routed afresh.
set leaf_fanout_limit 8
proc net_loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
foreach item $clocked {
  lassign $item name peers
  set cell [$block findInst $name]
  lassign [$cell getLocation] x y
  set nearest {}
  set best {}
  foreach peer $peers {
    set other [$block findInst $peer]
    if {$other eq "NULL" || [$other findITerm SCD] eq "NULL"} continue
    set scan_net [[$other findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [dict exists $upper_nets [$scan_net getName]]} continue
    if {[net_loads [[$other findITerm CLK] getNet]] >= $leaf_fanout_limit} continue
    lassign [$other getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq {}} { error "$name: no scan register of its module and clock" }

  set master [[$cell getMaster] getName]
  if {![dict exists $scan_twins $master]} { error "$name: $master has no scan twin here" }
  set nets {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set location [$cell getLocation]
  set index [lsearch -exact $new_cells $cell]
  odb::dbInst_destroy $cell
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
  lset new_cells $index $cell
  dict for {pin net} $nets { [$cell findITerm $pin] connect $net }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED

  set clock [[$nearest findITerm CLK] getNet]
  [$cell findITerm CLK] connect $clock
  [$cell findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  set chain [[$nearest findITerm SCD] getNet]
  [$cell findITerm SCD] connect $chain
  [$nearest findITerm SCD] disconnect
  [$nearest findITerm SCD] connect [[$cell findITerm Q] getNet]
  puts "$name: clock [$clock getName] and scan ahead of [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um away"
}
global_connect
legalize_new
check_placement -verbose

# Wires
# A net that lost a pin is routed afresh, and keeps below TopMetal1 like
# the new nets
set cleared_nets [clear_lost_wires $pins_start]
keep_net_layers Metal2-Metal5 [concat [lmap net $new_nets { $net getName }] $cleared_nets]
global_route -end_incremental -keep_to_tracks -congestion_report_file $eco/congestion.rpt
detailed_route -output_drc $eco/drc_first.rpt
puts "wiring faults after the first route: [check_wiring]"

# Repair on the extracted layout
# The 1.0 cells stay as they are: repairs may only add cells on the new
# paths and on nets that now drive more.
corner_parasitics $eco $design
report_path_groups $eco/timing_first.rpt
set before_repair [cell_places]
set pins_repair [net_pins]
set held [lmap name [dict keys $before] {
  set cell [$block findInst $name]
  expr {$cell ne "NULL" && ![$cell isDoNotTouch] ? $name : [continue]}
}]
set held_nets [lmap name [dict keys $pins_start] {
  set net [$block findNet $name]
  expr {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK} ? $name : [continue]}
}]
set_dont_touch $held
global_route -start_incremental
repair_design

# Timing repair works on the new nets alone. The 1.0 nets are held too, or
# hold repair pads 1.0 paths whose margin it finds narrow.
set_dont_touch $held_nets
repair_timing -setup
repair_timing -hold -hold_margin 0.08
unset_dont_touch $held_nets

# Thin 1.0 paths
# The top's slowest path (the configuration word into the outer partition's
# stage) had 9 ps of flat setup slack in release 1.0, and the new wires
# beside two of its nets take about 11 ps of it by coupling. Paths left with
# less than 30 ps get buffers on their 1.0 nets; no 1.0 cell changes.
repair_timing -setup -setup_margin 0.03
unset_dont_touch $held
legalize_new

set repaired {}
dict for {name place} [cell_places] {
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $place} { lappend repaired $name }
}
puts "repair: [llength $repaired] cells new or changed"
set repair_nets [clear_lost_wires $pins_repair]
foreach name $repaired {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}
        && ![dict exists $upper_nets [$net getName]]} { lappend repair_nets [$net getName] }
  }
}
if {[llength $repair_nets]} { keep_net_layers Metal2-Metal5 [lsort -unique $repair_nets] }
global_route -end_incremental -keep_to_tracks
detailed_route -output_drc $eco/drc.rpt

# Fill and checks
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $eco/antenna.rpt
puts "wiring faults: [check_wiring]"

# Changes against release 1.0
set added 0
set removed 0
set resized 0
set moved 0
set after [cell_places]
dict for {name place} $after {
  if {[string match sg13g2_fill* [lindex $place 0]]} continue
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $place} {
    incr moved
  }
}
dict for {name place} $before {
  if {![string match sg13g2_fill* [lindex $place 0]] && ![dict exists $after $name]} { incr removed }
}
set file [open $eco/changes.rpt w]
puts $file "cells added $added, removed $removed, resized $resized, moved $moved (fill aside)"
puts $file "nets without a start wire or rerouted: see the sign-off's frozen figures"
close $file
puts [string trim [exec cat $eco/changes.rpt]]
save_stage $eco $design
