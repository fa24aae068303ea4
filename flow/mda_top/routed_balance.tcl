# Clock balance on the routed top
# The tree's balance is judged on a quick trial route, and the first routed
# top still read its flops up to 0.09 ns earlier against the partitions'
# registers than that trial. Where the extraction shows either corner more
# than 0.02 ns off, the delay buffers at the tap are changed one step at a
# time (a buffer added after the tap, or one of them resized) and a step is
# kept only if the routed top then misses less at the worse corner. Sourced
# by route.tcl after the first detailed route.
source flow/mda_top/clocks.tcl

lassign [clock_sinks clk] balance_flops balance_srams balance_partitions
set balance_flops [lmap pin $balance_flops { get_full_name $pin }]
set balance_partitions [lmap pin $balance_partitions { get_full_name $pin }]

proc routed_misses {} {
  corner_parasitics $::reports $::design
  lmap corner {slow fast} {
    set top [mean [lmap pin $::balance_flops { rise_arrival [get_pins $pin] clk $corner }]]
    set arrivals [lmap pin $::balance_partitions { rise_arrival [get_pins $pin] clk $corner }]
    set slew [tcl::mathfunc::max {*}[lmap pin $::balance_partitions { get_property [get_pins $pin] slew_max }]]
    lassign [partition_latency [partition_view $corner] $slew] latency_min latency_max
    expr {$top - [mean $arrivals] - ($latency_min + $latency_max) / 2.0}
  }
}
proc worst_miss {misses} { tcl::mathfunc::max {*}[lmap miss $misses { expr {abs($miss)} }] }

# One step: add a buffer of this cell after the tap, or resize a delay buffer.
# Its routes keep to the tracks, because an incremental route without that
# once laid the H-tree's west branch 3.2 um from the north strip's wide
# strap.
proc balance_step {step} {
  lassign $step kind cell target
  set before [cell_places]
  if {$kind eq "add"} {
    set tap [$::block findNet clock_top]
    set driver [[$tap getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set loads [lmap iterm [$tap getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    set kept [get_cells [lmap pin $loads { file dirname $pin }]]
    unset_dont_touch $kept
    set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell $cell \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + 3.78}]] \
      -buffer_name clock_top_routed_delay -net_name clock_top_routed_delay_net]
    set_dont_touch $kept
    set_dont_touch $buffer
  } else {
    set inst [$::block findInst $target]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch 1
  }
  detailed_placement
  clear_touched_wires $before
  global_route -start_incremental
  global_route -end_incremental -keep_to_tracks
  detailed_route -first_nets $::tree_nets
}

set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set misses [routed_misses]
puts [format "routed balance: top flops %+.3f ns at slow and %+.3f ns at fast against the partitions' registers" {*}$misses]
for {set round 0} {$round < 4 && [worst_miss $misses] > 0.02} {incr round} {
  set steps {}
  if {[tcl::mathfunc::max {*}$misses] < 0} {
    foreach cell $delay_cells { lappend steps [list add $cell {}] }
  }
  foreach inst [$block getInsts] {
    if {![string match clock_top*delay* [$inst getName]]} continue
    foreach cell $delay_cells {
      if {$cell ne [[$inst getMaster] getName]} { lappend steps [list resize $cell [$inst getName]] }
    }
  }
  set best {}
  foreach step $steps {
    begin_trial
    balance_step $step
    set after [routed_misses]
    end_trial -undo
    if {[worst_miss $after] < [worst_miss $misses] - 0.005 && ($best eq "" || [worst_miss $after] < [worst_miss [lindex $best 1]])} {
      set best [list $step $after]
    }
  }
  if {$best eq ""} break
  balance_step [lindex $best 0]
  set misses [routed_misses]
  puts [format "routed balance: %s, then %+.3f ns at slow and %+.3f ns at fast" [lindex $best 0] {*}$misses]
}

# H-tree wires again
# A kept step's routes can push the H-tree's own wires off their TopMetal2
# tracks next to the wide straps, as in the first whole run, so once a step
# is kept the tree nets lose their wires and are routed again, first.
if {$round > 0} {
  global_route -start_incremental
  foreach name $tree_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -keep_to_tracks
  detailed_route -first_nets $tree_nets
  set misses [routed_misses]
  puts [format "routed balance: H-tree routed again, %+.3f ns at slow and %+.3f ns at fast" {*}$misses]
}
