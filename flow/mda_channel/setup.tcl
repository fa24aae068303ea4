# mda_channel: names, views and constraints for every stage
source flow/lib/common.tcl

set design mda_channel
set build build/$design
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design/func.sdc"}]

# Stages from the clock tree on set corners to {slow fast} before this file,
# so that repairs see setup and hold together.
if {![info exists corners]} {
  set corners [list $corner]
}

set_thread_count $::env(THREADS)
read_corner_libraries $corners $macros

# Hold into the SRAMs
# Their hold needs of 0.85 to 1.05 ns at the slow corner move with the slews
# that routing brings, so repairs give them 0.1 ns more hold uncertainty. The
# sign-off constraints themselves stay as written.
proc sram_hold_margin {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set pins [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"]
  set_clock_uncertainty -hold 0.15 $pins
}

# Hold cells by name, and their share of the cell area without macros and
# fillers
proc report_hold_cells {file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set out [open $file w]
  puts $out [format "hold cells %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
  close $out
}

# Hold repair
# Delay cell 3 grows least from the fast to the slow corner (2.35 times,
# against 2.5 to 2.8 for buffers and the shorter delay cells), and the port
# paths need their fast-corner minimum within a slow-corner maximum about
# 2.7 times as long. So it pads first, alone, and the other cells only mend
# what it leaves.
proc repair_hold {args} {
  set others {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  set_dont_use $others
  repair_timing -hold {*}$args
  unset_dont_use $others
  repair_timing -hold {*}$args
}

# Legal placement
# The capture flops and the port registers stay FIRM at their pins, but
# repairs size them in place. So they join each legalization, which moves a
# legal cell only to make way, and are held again after it.
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      lappend held $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
}
