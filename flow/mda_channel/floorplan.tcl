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
# Facing pairs from the top of the south band up: the histogram banks in lane
# order and the minimum/maximum table, two to a pair, then window 0 and 1. At
# one lane that is bank 0 with the minimum/maximum table, and the two window
# macros. The lower macro of a pair is mirrored, so both pin edges face the
# 45 um channel between them. The column stands flush with the core's west
# and north edges.
set column_x 4.8
set column_top 1130.22
set pair_channel 45.0
set pair_gap 10.0

# The macros are found by master: the two-port banks in the order of their
# lane index, the minimum/maximum table by its name and the two window macros.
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
if {[llength $banks] < 1 || [llength $minmax] != 1 || [llength $windows] != 2} {
  error "SRAM column: found [llength $banks] banks, [llength $minmax] min/max and [llength $windows] window macros"
}
set stack [concat $banks $minmax]
set pairs {}
for {set index 0} {$index < [llength $stack]} {incr index 2} {
  lappend pairs [lrange $stack $index [expr {$index + 1}]]
}
lappend pairs $windows

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set height [expr {([llength $pairs] - 1) * $pair_gap}]
foreach pair $pairs {
  set height [expr {$height + $pair_channel}]
  foreach inst $pair {
    set height [expr {$height + [macro_height $inst]}]
  }
}
set y [expr {$column_top - $height}]
puts "SRAM column: [format %.2f $height] um high, from y = [format %.2f $y]"

foreach pair $pairs {
  lassign $pair lower upper
  place_macro -macro_name [$lower getName] -location [list $column_x $y] -orientation MX -exact
  set y [expr {$y + [macro_height $lower] + $pair_channel}]
  if {$upper ne ""} {
    place_macro -macro_name [$upper getName] -location [list $column_x $y] -orientation R0 -exact
    set y [expr {$y + [macro_height $upper]}]
  }
  set y [expr {$y + $pair_gap}]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# Rows stop 5 um from every macro edge, which leaves 35 um of rows in each
# channel and none between the back-to-back pairs.
cut_rows -halo_width_x 5 -halo_width_y 5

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

# A flop goes into the nearest row where it lies within two flop widths of
# its pin, or else into the row where it lies closest.
set captured 0
foreach pair $pairs {
  lassign $pair lower upper
  set channel_top [expr {$upper eq "" ? [[$lower getBBox] yMax] + int($pair_channel * $dbu) : [[$upper getBBox] yMin]}]
  set rows [channel_rows [expr {[[$lower getBBox] yMax] + $halo_dbu}] [expr {$channel_top - $halo_dbu}]]
  set free {}
  foreach row $rows {
    dict set free [lindex $row 0] [lindex $row 1]
  }
  foreach sram [lrange [list $lower $upper] 0 [llength $pair]-1] sram_rows [list $rows [lreverse $rows]] {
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
