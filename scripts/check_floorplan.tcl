# Floorplan and scan check of a placed level, in OpenROAD:
#   LEVEL=mda_channel|mda_top DEF=placed.def [CHANNEL_LEF=lef] openroad -exit scripts/check_floorplan.tcl
# Prints PASS or FAIL for each check and exits 1 on any miss.

source flow/lib/common.tcl
set level $::env(LEVEL)
if {$level eq "mda_top"} {
  read_technology {RM_IHPSG13_1P_256x64_c2_bm_bist}
  read_lef $::env(CHANNEL_LEF)
} else {
  read_technology {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set misses 0

proc result {name ok text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::misses }
}
proc um {value} { expr {$value / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc insts_of {pattern} {
  lmap inst [$::block getInsts] {
    expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}

# Targets
# The partition starts at 62% of its row area and must lie within 4 points of
# that after placement; the top region is the looser block and may not pass
# the same 66%. Keep-outs, channels and pin rows are the plan's.
set utilization_target 62.0
set utilization_tolerance 4.0
set sram_keep_out 5.0
set channel_max 40.0
set top_region_width 820.0

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
if {$level eq "mda_channel"} {
  set ok [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
  set limit "[format %.0f $utilization_target]% +/- [format %.0f $utilization_tolerance]"
} else {
  set ok [expr {$utilization <= $utilization_target + $utilization_tolerance}]
  set limit "at most [format %.0f [expr {$utilization_target + $utilization_tolerance}]]%"
}
result utilization $ok "[format %.1f $utilization]% of [format %.0f $row_area] um2 of rows ($limit)"

# SRAM keep-outs
set srams [insts_of RM_IHPSG13_*]
set inside {}
foreach sram $srams {
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  set x0 [expr {$x0 - $sram_keep_out + 0.005}]
  set y0 [expr {$y0 - $sram_keep_out + 0.005}]
  set x1 [expr {$x1 + $sram_keep_out - 0.005}]
  set y1 [expr {$y1 + $sram_keep_out - 0.005}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] a0 b0 a1 b1
    if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} { lappend inside "[$inst getName] by [$sram getName]" }
  }
}
result sram_keep_out [expr {[llength $srams] > 0 && [llength $inside] == 0}] \
  "[llength $srams] SRAMs, [llength $inside] cells within $sram_keep_out um [lrange $inside 0 4]"

# SRAM pin edges
# The kit's SRAMs have every signal pin on their lower edge, which is the
# upper edge when mirrored (MX). Each pin edge must face either the logic
# (no macro within 200 um) or a capture channel of 40 to 70 um, which holds
# the capture flops; at the top the pair faces one shared channel.
proc pin_edge {sram} {
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  if {[$sram getOrient] eq "MX"} { return [list up $y1] }
  return [list down $y0]
}
proc facing_gap {sram srams} {
  lassign [pin_edge $sram] direction edge
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  set gap 1e9
  foreach other $srams {
    if {$other eq $sram} continue
    lassign [box_um [$other getBBox]] a0 b0 a1 b1
    if {$a1 <= $x0 || $a0 >= $x1} continue
    if {$direction eq "down" && $b1 <= $edge} { set gap [expr {min($gap, $edge - $b1)}] }
    if {$direction eq "up" && $b0 >= $edge} { set gap [expr {min($gap, $b0 - $edge)}] }
  }
  return $gap
}
set faults {}
set facing_logic 0
set facing_channel 0
foreach sram $srams {
  set gap [facing_gap $sram $srams]
  if {$gap >= 200.0} {
    incr facing_logic
  } elseif {$gap >= 40.0 - 0.001 && $gap <= 70.0 + 0.001} {
    incr facing_channel
  } else {
    lappend faults "[$sram getName] [$sram getOrient] [format %.1f $gap] um"
  }
}
result sram_pins [expr {[llength $srams] > 0 && [llength $faults] == 0}] \
  "$facing_channel facing a capture channel, $facing_logic facing the logic, faults: [llength $faults] $faults"

# Partitions and channels
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$level eq "mda_top"} {
  set partitions [lsort -real -index 1 [lmap inst [insts_of mda_channel] { list $inst [um [[$inst getBBox] xMin]] }]]
  set orients [lmap entry $partitions { [lindex $entry 0] getOrient }]
  result partition_orients [expr {$orients eq {R0 R0 MY MY}}] \
    "[lmap entry $partitions { [lindex $entry 0] getName }] $orients (R0 R0 MY MY)"
  set gaps {}
  set edges {}
  foreach entry $partitions { lappend edges [box_um [[lindex $entry 0] getBBox]] }
  lassign $edges p0 p1 p2 p3
  lappend gaps [lindex $p0 0] [expr {[lindex $p1 0] - [lindex $p0 2]}] \
    [expr {([lindex $p2 0] - [lindex $p1 2] - $top_region_width) / 2}] \
    [expr {[lindex $p3 0] - [lindex $p2 2]}] [expr {$die_width - [lindex $p3 2]}]
  foreach box $edges { lappend gaps [lindex $box 1] [expr {$die_height - [lindex $box 3]}] }
  set widest [tcl::mathfunc::max {*}$gaps]
  result channels [expr {[llength $edges] == 4 && $widest <= $channel_max + 0.001}] \
    "widest [format %.1f $widest] um (at most $channel_max): [lmap gap [lrange $gaps 0 4] { format %.0f $gap }]"
} else {
  # Plain channels: the gaps at the back of each SRAM, between SRAMs and to
  # the die edge, that hold no capture flops.
  set gaps {}
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    lappend gaps $x0
    lassign [pin_edge $sram] direction edge
    set back [expr {$direction eq "down" ? $y1 : $y0}]
    set gap [expr {$direction eq "down" ? $die_height - $y1 : $y0}]
    foreach other $srams {
      if {$other eq $sram} continue
      lassign [box_um [$other getBBox]] a0 b0 a1 b1
      if {$a1 <= $x0 || $a0 >= $x1} continue
      set other_direction [lindex [pin_edge $other] 0]
      if {$direction eq "down" && $b0 >= $back} {
        set gap [expr {min($gap, $b0 - $back)}]
        if {$other_direction eq "down" && $b0 - $back < 200.0} { set gap 1e9 }
      }
      if {$direction eq "up" && $b1 <= $back} {
        set gap [expr {min($gap, $back - $b1)}]
        if {$other_direction eq "up" && $back - $b1 < 200.0} { set gap 1e9 }
      }
    }
    if {$gap < 200.0} { lappend gaps $gap }
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  result channels [expr {$widest <= $channel_max + 0.001}] \
    "widest plain channel [format %.1f $widest] um (at most $channel_max)"
}

# Pin sides
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set boxes [lmap bpin [$bterm getBPins] { box_um [$bpin getBBox] }]
  lindex $boxes 0
}
proc side_of {box} {
  lassign $box x0 y0 x1 y1
  set w $::die_width
  set h $::die_height
  if {$y0 < 0.01} { return south }
  if {$y1 > $h - 0.01} { return north }
  if {$x0 < 0.01} { return west }
  if {$x1 > $w - 0.01} { return east }
  return inside
}
set groups {}
if {$level eq "mda_channel"} {
  lappend groups {clk rst_n ctl_* cfg_* scan_*} north 0 $die_width
  lappend groups {ts_*} south 0 $die_width
  lappend groups {res_in_*} west 0 $die_height
  lappend groups {res_out_*} east 0 $die_height
} else {
  set region_left [expr {($die_width - $top_region_width) / 2}]
  set region_right [expr {$region_left + $top_region_width}]
  foreach entry $partitions channel {0 1 2 3} {
    lassign [box_um [[lindex $entry 0] getBBox]] x0 y0 x1 y1
    lappend groups [list ts${channel}_*] south $x0 $x1
  }
  lappend groups {res_* s_axi_*} north $region_left $region_right
  lappend groups {clk aclk rst_n aresetn scan_*} south $region_left $region_right
}
set pin_faults {}
set counted 0
foreach {patterns side low high} $groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    incr counted
    set box [pin_box $name]
    if {$box eq ""} { lappend pin_faults "$name unplaced"; continue }
    set along [expr {$side in {north south} ? ([lindex $box 0] + [lindex $box 2]) / 2 : ([lindex $box 1] + [lindex $box 3]) / 2}]
    if {[side_of $box] ne $side || $along < $low || $along > $high} { lappend pin_faults "$name [side_of $box] at [format %.1f $along]" }
  }
}
if {$level eq "mda_channel"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match res_in_* $name]} continue
    set twin [string map {res_in_ res_out_} $name]
    set a [pin_box $name]
    set b [pin_box $twin]
    if {$a eq "" || $b eq "" || abs([lindex $a 1] - [lindex $b 1]) > 0.001} { lappend pin_faults "$name and $twin at unequal heights" }
  }
} else {
  set clock_x [expr {([lindex [pin_box clk] 0] + [lindex [pin_box clk] 2]) / 2}]
  if {abs($clock_x - $die_width / 2) > 5.0} { lappend pin_faults "clk at [format %.1f $clock_x], not mid south" }
}
set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]]
if {$counted != $signal_ports} { lappend pin_faults "[expr {$signal_ports - $counted}] ports in no group" }
result pin_sides [expr {[llength $pin_faults] == 0}] "$counted ports, [llength $pin_faults] misplaced [lrange $pin_faults 0 5]"

# Routing layers
# The partition routes Metal1 to Metal5 and has its supply pins on
# TopMetal1; the top has its supply pins on TopMetal2 and uses every layer.
set tech [ord::get_db_tech]
proc layer_number {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set supply_layer [expr {$level eq "mda_channel" ? "TopMetal1" : "TopMetal2"}]
set layer_faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} continue
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} { lappend layer_faults "supply pin [$bterm getName] on $layer" }
      } elseif {$level eq "mda_channel" && [layer_number $layer] > [layer_number Metal5]} {
        lappend layer_faults "pin [$bterm getName] on $layer"
      }
    }
  }
}
if {$level eq "mda_channel"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL"} continue
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number TopMetal1]} {
          lappend layer_faults "[$net getName] wire on [$layer getName]"
        }
      }
    }
  }
  set settings [join [lmap file [glob flow/mda_channel/*.tcl] { set handle [open $file]; set text [read $handle]; close $handle; set text }] "\n"]
  set found [regexp -all -inline {set_routing_layers\s+-signal\s+(\w+)-(\w+)} $settings]
  if {![llength $found]} { lappend layer_faults "no set_routing_layers -signal in the flow" }
  foreach {match low high} $found {
    if {[layer_number $high] > [layer_number Metal5]} { lappend layer_faults "flow routes signals up to $high" }
  }
}
result routing_layers [expr {[llength $layer_faults] == 0}] \
  "supply pins on $supply_layer[expr {$level eq "mda_channel" ? ", signals Metal1 to Metal5" : ""}], faults: [lrange $layer_faults 0 5]"

# Scan flops
set plain [llength [insts_of sg13g2_df*]]
set scan_flops [insts_of sg13g2_sdf*]
result scan_flops [expr {$plain == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain plain flops"

# Scan chains
# A chain is traced from its scan_in port through buffers and inverters to
# the scan data pin of the next flop, and ends at its scan_out port.
proc successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {$master eq "mda_channel" && [string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      }
    }
  }
  return $found
}
proc driver_of {net} {
  while {$net ne "NULL"} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$source getMTerm] getName]"
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return ""
}
set chains {}
set chain_faults {}
set on_chain 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]} }]] {
  set name [$bterm getName]
  regexp {\[(\d+)\]} $name -> bit
  set length 0
  set next [successors [$bterm getNet]]
  while {1} {
    if {[llength $next] != 1} { lappend chain_faults "$name: [llength $next] successors after $length flops"; break }
    lassign [lindex $next 0] kind what
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$bit\]"} { lappend chain_faults "$name ends at $what" }
      break
    }
    if {$kind eq "block"} { set length "$what"; break }
    incr length
    incr on_chain
    if {$length > [llength $scan_flops]} { lappend chain_faults "$name loops"; break }
    set net [[$what findITerm Q] getNet]
    set next [expr {$net eq "NULL" ? {} : [successors $net]}]
  }
  dict set chains $bit $length
}
set flop_chains [dict filter $chains script {bit length} { string is integer $length }]
if {$level eq "mda_top"} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set expected "u_ch[expr {$bit / 4}]/scan_out\[[expr {$bit % 4}]\]"
    set found [driver_of [[$block findBTerm "scan_out\[$bit\]"] getNet]]
    if {$found ne $expected} { lappend chain_faults "scan_out\[$bit\] driven by '$found', not $expected" }
  }
}
if {$on_chain != [llength $scan_flops]} { lappend chain_faults "[expr {[llength $scan_flops] - $on_chain}] scan flops on no chain" }
if {$level eq "mda_top"} {
  set clk_lengths [lmap bit {16 17 18} { expr {[dict exists $chains $bit] ? [dict get $chains $bit] : 0} }]
  set aclk_length [expr {[dict exists $chains 19] ? [dict get $chains 19] : 0}]
  if {2 * $aclk_length > [tcl::mathfunc::max {*}$clk_lengths]} { lappend chain_faults "aclk chain $aclk_length over half of [tcl::mathfunc::max {*}$clk_lengths]" }
}
result scan_chains [expr {[dict size $chains] > 0 && [llength $chain_faults] == 0}] \
  "lengths [lmap bit [lsort -integer [dict keys $flop_chains]] { set text "$bit:[dict get $flop_chains $bit]" }], faults: [llength $chain_faults] [lrange $chain_faults 0 3]"

puts "[expr {$misses ? "FAIL" : "PASS"}]: $level floorplan check, $misses misses"
exit [expr {$misses ? 1 : 0}]
