# mda_channel floorplan: outline, SRAM column, pins, scan flops and power grid
source flow/mda_channel/setup.tcl
source flow/lib/scan.tcl
read_technology $macros
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc
set_layout_rules

# Outline
# The partition is 1,229 x 1,133 um, with the core a few microns in from each
# edge and 298 rows of 3.78 um.
initialize_floorplan -site CoreSite \
  -die_area {0 0 1229 1133} \
  -core_area {4.8 3.78 1224.48 1130.22}

# Routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# SRAM column
# A macro's pins all lie on one long edge: the bottom one in R0, the top one
# in MX. Every net of a channel runs along it to the mouth, so near the mouth
# its cross-section carries them all, on Metal3 and Metal5 only: about 210
# tracks in 45 um. A window macro alone brings some 225 nets (address, write
# data and the outputs of its capture flops), so two windows can't share a
# channel, nor a window and the minimum/maximum table. The histogram bank
# closes its increment loop through its pins every cycle, so it stands at the
# foot of the column, facing the lanes and binning logic in the south band.
# Each of the others faces a channel of its own. From the north edge down,
# each macro with its orientation and the channel below it:
#
#   window 1  R0  65 um
#   window 0  R0  65 um
#   min/max   R0  45 um, which also opens downwards beside the narrower bank
#   bank 0    R0  south band
#
# The column stands flush with the core's west and north edges.
set column_x 4.8
set column_top 1130.22
set window_channel 65.0
set channel 45.0
set gap 10.0

# The macros are found by master: the two-port bank, the minimum/maximum
# table by its name and the two window macros by theirs.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [string map {\\ ""} [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set banks [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set minmax {}
set windows {}
foreach inst [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  if {[string match -nocase "*min*max*" [$inst getName]]} {
    lappend minmax $inst
  } else {
    lappend windows $inst
  }
}
if {[llength $banks] != 1 || [llength $minmax] != 1 || [llength $windows] != 2} {
  error "SRAM column is laid out for one lane: found [llength $banks] banks, [llength $minmax] min/max and [llength $windows] window macros"
}
lassign $windows window_high window_low
if {![string match *high* [$window_high getName]]} {
  lassign $windows window_low window_high
}
set column [list \
  [list $window_high R0 $window_channel] \
  [list $window_low R0 $window_channel] \
  [list $minmax R0 $channel] \
  [list [lindex $banks 0] R0 0.0]]

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set y $column_top
foreach entry $column {
  lassign $entry inst orient space
  set y [expr {$y - [macro_height $inst]}]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y - $space}]
}
puts "SRAM column: [format %.2f [expr {$column_top - $y}]] um high, from y = [format %.2f $y]"

# Keep-outs
# Rows stop 5 um from every macro edge.
cut_rows -halo_width_x 5 -halo_width_y 5

# Channels kept for the macros' own cells
# Global placement would fill the channels with logic, whose nets then leave
# with the SRAM pins and overflow the mouth. A soft blockage over each
# channel, out to the wider macro's edge, keeps logic out. The capture flops
# are placed below, and the hold cells of the SRAM inputs by legalization,
# which may use these rows.
foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
  if {[lindex $upper 2] <= $gap} {
    continue
  }
  set upper_box [[lindex $upper 0] getBBox]
  set lower_box [[lindex $lower 0] getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$lower_box xMin] [$lower_box yMax] \
    [expr {max([$lower_box xMax], [$upper_box xMax])}] [$upper_box yMin]]
  $blockage setSoft
}

# Scan flops
# Every flop takes its scan twin now, before the power grid, and the chains
# are stitched by location after global placement.
set scan_flops [swap_scan_flops scan_en]
puts "scan flops: $scan_flops"

# Capture flops
# Every SRAM output is read straight into a flop, and the read leaves only
# about 0.65 ns for the wire and the flop's setup. So each capture flop is
# placed in the channel right at its pin, in the rows nearest the macro's pin
# edge, and held there while global placement arranges the logic around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {int(0.48 * $dbu)}]
set halo_dbu [expr {int(5.0 * $dbu)}]

proc channel_rows {y0 y1} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return [lsort -integer -unique -index 0 $rows]
}

proc capture_flops {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend found [list [$load getInst] $x]
      }
    }
  }
  return [lsort -integer -index 1 $found]
}

# The rows a macro's pins face, nearest first: the channel under an R0 macro
# (for the foot of the column, the first 45 um of the south band) or the one
# over an MX macro.
set space_above 0.0
foreach entry $column {
  lassign $entry inst orient space
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set depth [expr {$space > $gap ? $space : $channel}]
    set rows [lreverse [channel_rows [expr {[$box yMin] - int($depth * $dbu)}] [expr {[$box yMin] - $halo_dbu}]]]
  } else {
    set rows [channel_rows [expr {[$box yMax] + $halo_dbu}] [expr {[$box yMax] + int($space_above * $dbu)}]]
  }
  dict set facing [$inst getName] $rows
  set space_above $space
}

# A flop goes into the nearest row where it lies within two flop widths of
# its pin, or else into the row where it lies closest.
set free {}
foreach row [channel_rows 0 [[$block getBBox] yMax]] {
  dict set free [lindex $row 0] [lindex $row 1]
}
set captured 0
foreach entry $column {
  set sram [lindex $entry 0]
  set sram_rows [dict get $facing [$sram getName]]
  foreach entry [capture_flops $sram] {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set want [expr {$pin_x - $width / 2}]
    set best {}
    for {set index 0} {$index < [llength $sram_rows]} {incr index} {
      lassign [lindex $sram_rows $index] row_y row_x0 row_x1 orient
      set x [expr {max($want, [dict get $free $row_y], $row_x0)}]
      set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $row_x1} {
        continue
      }
      set drift [expr {abs($x - $want)}]
      if {$best eq "" || $drift < [lindex $best 1]} {
        set best [list $index $drift $x $row_y $orient]
      }
      if {$drift <= 2 * $width} {
        break
      }
    }
    if {$best eq ""} {
      error "no room in the channel for capture flop [$inst getName]"
    }
    lassign $best index drift x row_y orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict set free $row_y [expr {$x + $width}]
    incr captured
  }
}
puts "capture flops placed at their SRAM pins: $captured"

# Hop pins
# res_in on the west edge and res_out on the east edge, bit for bit at one
# height in the south band, so the hops between neighbours run straight.
set hop_signals {valid last ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend hop_signals "data\[$bit\]"
}
set hop_y 21.0
set hop_pitch 2.52
foreach signal $hop_signals {
  place_pin -pin_name res_in_$signal -layer Metal3 -location [list 0 $hop_y] -force_to_die_boundary
  place_pin -pin_name res_out_$signal -layer Metal3 -location [list 1229 $hop_y] -force_to_die_boundary
  set hop_y [expr {$hop_y + $hop_pitch}]
}

# Clock pin
# The top's tree taps the partition at the middle of the logic's north edge.
place_pin -pin_name clk -layer Metal4 -location {1006.56 1133} -force_to_die_boundary

# North and south pins
# Controls, configuration, reset and scan come from the top's north strip
# over the logic; the timestamps enter on the south edge under the lanes.
set north [get_ports {rst_n ctl_* cfg_* scan_*}]
set south [get_ports {ts_valid* ts_time* ts_count*}]
set_io_pin_constraint -pin_names $north -region top:800-1215
set_io_pin_constraint -pin_names $south -region bottom:20-1209
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 4 -min_distance_in_tracks \
  -exclude top:0-800 -exclude top:1215-1229 -exclude left:* -exclude right:*

# Port registers at their pins
# A timestamp must take at least 0.3 ns plus the flop's hold to its register
# at the fast corner and at most 1.6 ns at the slow one, and a hop output at
# least 0.4 ns and at most 1.6 ns. The slow corner is about 2.6 times the
# fast one on such paths, so a wire between pin and flop leaves too little
# room for the hold delay cells. Each of these flops is therefore held right
# at its pin: in the lowest rows for the timestamps, and against the east
# edge for res_out (against the west edge for res_in_ready).
proc port_flop {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" || $pin eq "Q"} {
      return [$iterm getInst]
    }
  }
  error "no flop at port $port"
}

proc pin_xy {port} {
  set box [[[[ord::get_db_block] findBTerm $port] getBPins] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows by distance from y, each with its free stretch {x0 x1}
proc rows_near {y} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return [lsort -integer -index 0 $rows]
}

set port_flops 0
set taken {}
foreach side {south east west} {
  set ports [dict get {
    south {ts_valid* ts_time* ts_count*}
    east {res_out_valid res_out_last res_out_data*}
    west {res_in_ready}
  } $side]
  set entries [lmap port [get_ports $ports] { list [get_name $port] {*}[pin_xy [get_name $port]] }]
  foreach entry [lsort -integer -index [expr {$side eq "south" ? 1 : 2}] $entries] {
    lassign $entry port pin_x pin_y
    set inst [port_flop $port]
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach row [rows_near $pin_y] {
      lassign $row distance row_y row_x0 row_x1 orient
      if {![dict exists $taken $row_y]} {
        dict set taken $row_y [list $row_x0 $row_x1]
      }
      lassign [dict get $taken $row_y] left right
      if {$side eq "east"} {
        set x [expr {$right - $width}]
        set fits [expr {$x >= $left && $x >= $row_x1 - 4 * $width}]
        set free [list $left $x]
      } else {
        set x [expr {$side eq "south" ? max($left, $pin_x - $width / 2) : $left}]
        set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
        set fits [expr {$x + $width <= $right && abs($x - $pin_x) < 4 * $width}]
        set free [list [expr {$x + $width}] $right]
      }
      if {$fits} {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict set taken $row_y $free
        set placed 1
        incr port_flops
        break
      }
    }
    if {!$placed} {
      error "no room at the pin of $port for [$inst getName]"
    }
  }
}
puts "port registers placed at their pins: $port_flops"

# Power grid
source flow/mda_channel/pdn.tcl

# Utilization over the rows left after the keep-outs
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $units / $units}]
}
set out [open $build/floorplan/utilization.rpt w]
puts $out "cell area [format %.0f $cell_area] um2"
puts $out "row area [format %.0f $row_area] um2"
puts $out "utilization [format %.1f [expr {100 * $cell_area / $row_area}]] %"
close $out

save_stage $build/floorplan $design
