# mda_top clock trees below the taps, SRAM clock advance, balance to the partitions, timing and hold repair
set corners {slow fast}
source flow/mda_top/setup.tcl
source flow/mda_top/clocks.tcl
source flow/mda_top/parasitics.tcl
read_db $build/htree/$design.odb
read_sdc $sdc
set_layout_rules
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/cts
file mkdir $reports

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc input_pins {net} {
  lmap iterm [[$::block findNet $net] getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }
}

# Timestamp paths
# The budget sheet gives the timestamps no cell at the top beyond their port
# buffers: the partition meets their hold inside. Repair leaves them alone,
# and the port buffers keep their places under the partition pins. The
# south row has no room to spare, and legalizing there once pushed a port
# buffer 113 um along it.
set timestamp_nets {}
foreach port [$block getBTerms] {
  if {![string match ts* [$port getName]]} continue
  set net [$port getNet]
  lappend timestamp_nets [$net getName]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL"} continue
    lappend timestamp_nets [[$output getNet] getName]
    [$iterm getInst] setPlacementStatus FIRM
  }
}
set_dont_touch $timestamp_nets

# SRAM clock pins off the tree
# The tree builder would hang the readout SRAMs near its root. Their clock
# pins come off now and go back below ahead of their capture flops.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mda_channel"} continue
  set pins [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  foreach iterm $pins { $iterm disconnect }
  lappend srams [list $inst $pins]
}

# Arrivals
# The top's flops must meet the partitions' mean register arrival, their
# tap and their own latency from that corner's view, within 0.05 ns at slow
# and at fast. The tree's choice and the balance read this on a trial route:
# the legal placement and a global and quick detailed route of the whole
# top, extracted at each corner and then taken back. On global routes alone
# the top's tree read up to 0.06 ns early at slow against the routed top,
# because the estimates miss what its TopMetal wires couple to the straps
# beside them. Other steps read the global routes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2-TopMetal2 0.0
set_global_routing_layer_adjustment Metal2 0.15
corner_wire_rc

proc mean_arrival {pins clock {corner slow}} {
  mean [lmap pin $pins { rise_arrival [get_pins $pin] $clock $corner }]
}

lassign [clock_sinks clk] top_flops top_srams partition_pins
lassign [clock_sinks aclk] aclk_flops aclk_srams aclk_partitions
set top_flops [lmap pin $top_flops { get_full_name $pin }]
set aclk_flops [lmap pin $aclk_flops { get_full_name $pin }]
set partition_pins [lmap pin $partition_pins { get_full_name $pin }]
set tree_nets [lmap net [$block getNets] {
  expr {[string match htree_* [$net getName]] || [$net getName] eq "aclock_trunk" ? [$net getName] : [continue]}
}]

proc partition_target {corner} {
  set arrivals [lmap pin $::partition_pins { rise_arrival [get_pins $pin] clk $corner }]
  set slew [tcl::mathfunc::max {*}[lmap pin $::partition_pins { get_property [get_pins $pin] slew_max }]]
  lassign [partition_latency [partition_view $corner] $slew] latency_min latency_max
  expr {[mean $arrivals] + ($latency_min + $latency_max) / 2.0}
}

proc tap_spread {corner} {
  set arrivals [lmap pin [concat $::partition_pins htree_tap/A] { rise_arrival [get_pins $pin] clk $corner }]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Misses of the top's flops against the partitions, or of aclk's flops
# against the top's, at slow and fast, and the tap spread at slow: on the
# present parasitics, or on a trial route
proc misses {kind {route 0}} {
  if {$route} {
    begin_trial
    detailed_placement
    global_route -allow_congestion -keep_to_tracks
    detailed_route -first_nets $::tree_nets -quick -no_timing -verbose 0
    corner_parasitics $::reports/trial $::design
  }
  set misses [lmap corner {slow fast} {
    set top [mean_arrival $::top_flops clk $corner]
    expr {$kind eq "clk" ? $top - [partition_target $corner] : [mean_arrival $::aclk_flops aclk $corner] - $top}
  }]
  lappend misses [tap_spread slow]
  if {$route} { end_trial -undo }
  return $misses
}
proc worst {misses} { tcl::mathfunc::max {*}[lmap miss [lrange $misses 0 1] { expr {abs($miss)} }] }

# Trees
# The nets behind the top's clock gates get their trees first. The tap's
# tree is built next and takes their delay into its balance. aclk's tree
# hangs on its root at the centre. Leaves drive 8 pins at most, Liberty's
# fanout limit, and the skew bound leaves room in the plan's 0.2 ns for the
# routes.
set gated {}
foreach iterm [[$block findNet clock_top] getITerms] {
  set gate_output [[$iterm getInst] findITerm GCLK]
  if {$gate_output ne "NULL" && [$iterm isInputSignal]} { lappend gated [[$gate_output getNet] getName] }
}
puts "gated clock nets: $gated"

proc build_trees {cells cluster} {
  set arguments [list -root_buf sg13g2_buf_16 -buf_list $cells -sink_clustering_size $cluster -max_skew 0.15]
  if {[llength $::gated]} {
    clock_tree_synthesis -clk_nets $::gated {*}$arguments
  }
  clock_tree_synthesis -clk_nets {clock_top aclock_top} {*}$arguments

  # The tap buffer drives the tree's first level itself: the builder's own
  # root buffer beside it would add a stage that the partitions' branches
  # lack.
  foreach net {clock_top aclock_top} {
    set roots {}
    foreach iterm [[$::block findNet $net] getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} { lappend roots [[$iterm getInst] getName] }
    }
    if {[llength $roots]} { remove_buffers {*}$roots }
  }
}

# The tree's latency moves by a whole level, 0.1 to 0.2 ns at slow, with
# its cells and leaf clusters, which is more than the balance allows and
# more than the H-tree's taps can take up within their 0.1 ns: a matched
# sg13g2_buf_8 ahead of both partition branch buffers moved their taps
# 0.10 ns from the top's. So the tree is built with each set of cells and
# cluster size, and the one whose flops come nearest the partitions'
# registers at the worse corner is kept.
file mkdir $reports/trial
set best {}
foreach cells {{sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {sg13g2_buf_8 sg13g2_buf_16} {sg13g2_buf_16}} {
  foreach cluster {6 7 8} {
    begin_trial
    build_trees $cells $cluster
    set misses [misses clk 1]
    end_trial -undo
    puts [format "tree of %s, clusters of %d: misses %+.3f ns slow, %+.3f ns fast, tap spread %.3f ns" $cells $cluster {*}$misses]
    if {$best eq "" || [worst $misses] < [worst [lindex $best 2]]} { set best [list $cells $cluster $misses] }
  }
}
lassign $best cells cluster misses
build_trees $cells $cluster
global_route -allow_congestion -keep_to_tracks
estimate_parasitics -global_routing
puts [format "tree of %s, clusters of %d kept" $cells $cluster]

# A buffer before load pins of one net, routed and timed
proc insert_delay {pins cell name x y} {
  global_route -start_incremental
  set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $buffer
}

# SRAM clock advance
# Each macro's clock pins get a buffer of their own, fed from the tree net
# that puts them nearest 0.2 ns ahead of their capture flops, and never over
# 0.3 ns; routing adds up to about 0.07 ns. The earlier edge gives the read
# more time and eases hold into the macro.
set advance_aim 0.2
set advance_limit 0.3
set tree_nets [lmap net [$block getNets] {
  expr {[string match clknet_*_clock_top [$net getName]] ? $net : [continue]}
}]
set report [open $reports/sram_clocks.rpt w]
foreach entry $srams {
  lassign $entry sram pins
  set captures [capture_flops $sram]
  if {![llength $captures]} { error "[$sram getName] has no capture flops" }
  set aim [expr {[mean_arrival $captures clk] - $advance_aim}]

  lassign [[lindex $pins 0] getAvgXY] found x y
  set candidates {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
    set arrival [rise_arrival [get_pins [pin_name $driver]] clk slow]
    if {$arrival < $aim - 0.4 || $arrival > $aim - 0.05} continue
    lassign [[$driver getInst] getLocation] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 7]
  if {![llength $candidates]} { error "no tree net leads [$sram getName] by a buffer's delay" }

  foreach iterm $pins { $iterm connect [lindex $candidates 0 1] }
  set buffer [insert_delay [lmap iterm $pins { pin_name $iterm }] sg13g2_buf_4 sram_clock \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best {}
  foreach candidate $candidates {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -global_routing
    set lead [expr {[mean_arrival $captures clk] - [rise_arrival [get_pins [pin_name [lindex $pins 0]]] clk slow]}]
    if {$lead > $advance_limit} continue
    set miss [expr {abs($lead - $advance_aim)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $lead] }
  }
  if {$best eq ""} { error "no tree net puts [$sram getName] within $advance_limit ns ahead of its capture flops" }
  lassign $best miss net lead
  $input disconnect
  $input connect $net
  puts $report [format "%-40s from %-28s lead %.3f ns over %d capture flops" [$sram getName] [$net getName] $lead [llength $captures]]
}
close $report
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Latency balance
# Where the kept tree still comes early, clock buffers go between the tap and
# the tree's first level, and between aclk's root and its tree until aclk's
# flops meet the top's clk flops: whole sg13g2_buf_16 steps while one leaves
# both corners on the same side, then the one cell that leaves the smallest
# miss. Each step is chosen on the global routes, with the difference that a
# trial route shows against them added at each corner, and kept only if a
# trial route with it misses less. A first buffer that drives the tree's first
# level read 0.13 ns more on global routes than routed.
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A delay buffer before the loads of a tap net
proc add_delay {net cell} {
  set driver [[[$::block findNet $net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  insert_delay [input_pins $net] $cell ${net}_delay [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + 3.78}]
}

# Misses with each cell, on global routes corrected by the given offsets
proc trials {kind net cells offsets} {
  lmap cell $cells {
    begin_trial
    add_delay $net $cell
    set misses [lmap miss [misses $kind] offset $offsets { expr {$miss + $offset} }]
    end_trial -undo
    list $cell $misses
  }
}

proc balance {kind net} {
  set count 0
  set misses [misses $kind 1]
  while {$count < 40} {
    set offsets [lmap routed $misses estimated [misses $kind] { expr {$routed - $estimated} }]
    set best {}
    foreach trial [trials $kind $net sg13g2_buf_16 $offsets] {
      set after [lindex $trial 1]
      if {[mean [lrange $after 0 1]] * [mean [lrange $misses 0 1]] > 0 && [worst $after] < [worst $misses]} { set best $trial }
    }
    if {$best eq ""} {
      foreach trial [trials $kind $net $::delay_cells $offsets] {
        set after [lindex $trial 1]
        if {[worst $after] < [worst $misses] - 0.002 && ($best eq "" || [worst $after] < [worst [lindex $best 1]])} { set best $trial }
      }
    }
    if {$best eq ""} break
    begin_trial
    add_delay $net [lindex $best 0]
    set after [misses $kind 1]
    if {[worst $after] >= [worst $misses] - 0.002} {
      end_trial -undo
      break
    }
    end_trial -keep
    set misses $after
    incr count
  }
  puts [format "%s: %d delay buffers, misses %+.3f ns slow and %+.3f ns fast on the trial route" $kind $count {*}[lrange $misses 0 1]]
}

balance clk clock_top
balance aclk aclock_top
file delete -force $reports/trial

set_dont_touch [lmap inst [$block getInsts] {
  expr {[string match *_delay* [$inst getName]] || [string match sram_clock* [$inst getName]] ? [$inst getName] : [continue]}
}]
detailed_placement

# Constraints with the tree
# The port budgets now count from the registers' mean clock arrival. Hold
# into the SRAMs gets 0.05 ns more uncertainty in the flow, because their
# hold needs of 0.85 to 1.05 ns at the slow corner move with routed slews;
# the repair after routing has the extraction and needs none.
set ::clock_tree_built 1
read_sdc $sdc
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name == A_CLK || name == B_CLK"]
set_clock_uncertainty -hold 0.1 $sram_clock_pins
estimate_parasitics -placement

# Setup and hold repair
# Hold buffers are counted as the cells that hold repair adds.
repair_timing -setup
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr hold_count
}
detailed_placement
check_placement -verbose

# Reports
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set file [open $reports/hold_buffers.rpt w]
puts $file [format "hold buffers %d, %.0f um2 of %.0f um2 cell area (%.2f%%, limit 2%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $file
report_path_groups $reports/timing.rpt
report_clock_skew > $reports/skew.rpt
report_clock_latency >> $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt

save_stage $build/cts $design
