# mda_channel clock tree, SRAM clock advance, timing and hold repair
set corners {slow fast}
source flow/mda_channel/setup.tcl
read_db $build/place/$design.odb
read_sdc $sdc
set_layout_rules

# SRAM clock pins off the tree
# The tree builder would balance the macros' clock pins with the registers.
# They come off now and are hung back ahead of their capture flops below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend pins $iterm
    }
  }
  set net [[lindex $pins 0] getNet]
  lappend srams [list $inst [$net getName] $pins]
  foreach iterm $pins {
    $iterm disconnect
  }
}

# Tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# 8 sinks at most. The skew bound keeps the builder from spending skew on
# timing beyond the 0.2 ns that the plan leaves after the SRAM advance.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
estimate_parasitics -placement

# SRAM clock advance
# Each macro gets a clock buffer at its clock pins, fed from the net of its
# own gated branch whose arrival puts the pins closest to 0.25 ns ahead of the
# mean of its capture flops, and never more than 0.3 ns. The read leaves only
# about 0.65 ns, and the earlier edge also eases hold into the macro.
set advance_aim 0.25
set advance_limit 0.3

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Nets of a branch that carry the clock upright, from its root through the
# tree's buffers and pairs of inverters
proc branch_nets {net {inverted 0}} {
  set nets [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets {*}[branch_nets [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      }
    }
  }
  return $nets
}

proc capture_clock_pins {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] eq "D"} {
        lappend pins "[[$load getInst] getName]/CLK"
      }
    }
  }
  return $pins
}

file mkdir $build/cts
set report [open $build/cts/sram_clocks.rpt w]
foreach entry $srams {
  lassign $entry sram root_name pins
  set name [$sram getName]
  set captures [capture_clock_pins $sram]
  set capture_mean [expr {[tcl::mathop::+ {*}[lmap pin $captures {clock_arrival $pin}]] / [llength $captures]}]
  set aim [expr {$capture_mean - $advance_aim}]

  # Nets of the branch whose drivers lead the aim, timed before the macro
  # loads any of them
  set candidates {}
  foreach net [branch_nets [$block findNet $root_name]] {
    set driver [driver_of $net]
    if {[clock_arrival [iterm_name $driver]] < $aim} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    error "no net of the branch $root_name leads $name by a buffer's delay"
  }

  # The macro's buffer, at its clock pins
  foreach iterm $pins {
    $iterm connect [lindex $candidates 0]
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set units [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $pins {iterm_name $iterm}] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set input [$buffer_inst findITerm A]
  set sram_pin [iterm_name [lindex $pins 0]]

  # Each candidate net with each size of buffer, and the capture flops timed
  # again each time, since the buffer's wire loads the branch
  set best {}
  foreach net $candidates {
    $input disconnect
    $input connect $net
    foreach size {1 2 4 8} {
      $buffer_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      estimate_parasitics -placement
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $captures {clock_arrival $pin}]] / [llength $captures]}]
      set lead [expr {$mean - [clock_arrival $sram_pin]}]
      puts $report [format "  try %-32s sg13g2_buf_%d  lead %.3f ns" [$net getName] $size $lead]
      if {$lead > $advance_limit} {
        continue
      }
      set miss [expr {abs($lead - $advance_aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $size $lead $mean]
      }
    }
  }
  if {$best eq ""} {
    error "no net of the branch $root_name puts $name within $advance_limit ns ahead of its capture flops"
  }
  lassign $best miss net size lead mean
  $input disconnect
  $input connect $net
  $buffer_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
  puts $report [format "%-48s %-32s sg13g2_buf_%d  capture mean %.3f ns  lead %.3f ns  %d capture flops" \
    $name [$net getName] $size $mean $lead [llength $captures]]
}
close $report
legalize

# Constraints against the tree
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
sram_hold_margin

# Timing and hold repair
estimate_parasitics -placement
repair_timing -setup
repair_hold
legalize
check_placement -verbose

# Reports at both corners, estimated wires, propagated clock
estimate_parasitics -placement
report_path_groups $build/cts/timing.rpt
report_clock_latency > $build/cts/clock.rpt
report_clock_skew >> $build/cts/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/limits.rpt
report_design_area > $build/cts/area.rpt
report_hold_cells $build/cts/hold_cells.rpt

save_stage $build/cts $design
