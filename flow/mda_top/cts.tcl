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
# buffers: the partition meets their hold inside. Repair leaves them alone.
set timestamp_nets {}
foreach port [$block getBTerms] {
  if {![string match ts* [$port getName]]} continue
  set net [$port getNet]
  lappend timestamp_nets [$net getName]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} { lappend timestamp_nets [[$output getNet] getName] }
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
set tree_args {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -sink_clustering_size 8 -max_skew 0.15}
if {[llength $gated]} {
  clock_tree_synthesis -clk_nets $gated {*}$tree_args
}
clock_tree_synthesis -clk_nets {clock_top aclock_top} {*}$tree_args

# The tap buffer drives the tree's first level itself: the builder's own root
# buffer beside it would add a stage that the partitions' branches lack.
foreach net {clock_top aclock_top} {
  set roots {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} { lappend roots [[$iterm getInst] getName] }
  }
  if {[llength $roots]} { remove_buffers {*}$roots }
}

# Arrivals from a global route
# The placement badly overrates the H-tree's TopMetal wires, so arrivals are
# read at the slow corner on global routes from here on, with the corner's
# capacitance as the extraction will give it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal2
corner_wire_rc
global_route -allow_congestion
estimate_parasitics -global_routing
set tolerance 0.05

proc mean_arrival {pins clock} {
  mean [lmap pin $pins { rise_arrival [get_pins $pin] $clock slow }]
}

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
# The top's flops must meet the mean arrival at the partitions' registers
# (their tap and their own latency from the view) within 0.05 ns, and aclk's
# flops the top's clk flops. Where a tree comes early, clock buffers go
# between its tap and its root: sg13g2_buf_4 while a whole one fits, and the
# last one of the size that comes nearest.
lassign [clock_sinks clk] top_flops top_srams partition_pins
lassign [clock_sinks aclk] aclk_flops aclk_srams aclk_partitions
set top_flops [lmap pin $top_flops { get_full_name $pin }]
set aclk_flops [lmap pin $aclk_flops { get_full_name $pin }]
set pin_arrivals [lmap pin $partition_pins { rise_arrival $pin clk slow }]
set pin_slew [tcl::mathfunc::max {*}[lmap pin $partition_pins { get_property $pin slew_max }]]
lassign [partition_latency [partition_view slow] $pin_slew] latency_min latency_max
set partition_target [expr {[mean $pin_arrivals] + ($latency_min + $latency_max) / 2.0}]
puts [format "partition taps %.3f to %.3f ns, own latency %.3f to %.3f ns, mean register arrival %.3f ns" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $latency_min $latency_max $partition_target]

proc balance {name tap_net clock flops target} {
  set driver [[[$::block findNet $tap_net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu) + 3.78}]
  set loads [input_pins $tap_net]
  set start [mean_arrival $flops $clock]
  set before [mean_arrival $loads $clock]
  set count 0
  set step 0.12
  set shift 0.0
  while {$target - $start - $shift > $step} {
    insert_delay [input_pins $tap_net] sg13g2_buf_4 ${name}_delay $x $y
    incr count
    set now [expr {[mean_arrival $loads $clock] - $before}]
    set step [expr {$now - $shift}]
    set shift $now
    if {$step <= 0.0 || $count > 40} { error "$name: delay buffers add nothing ($step ns after $count)" }
  }
  set remaining [expr {$target - $start - $shift}]
  if {$remaining > $::tolerance} {
    set best [list $remaining {}]
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      begin_trial
      insert_delay [input_pins $tap_net] $cell ${name}_delay $x $y
      set miss [expr {abs($target - $start - ([mean_arrival $loads $clock] - $before))}]
      end_trial -undo
      if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
    }
    if {[lindex $best 1] ne ""} {
      insert_delay [input_pins $tap_net] [lindex $best 1] ${name}_delay $x $y
      incr count
    }
  }
  set after [mean_arrival $flops $clock]
  puts [format "%s: %d delay buffers, mean flop arrival %.3f ns, target %.3f ns, off by %+.3f ns" \
    $name $count $after $target [expr {$after - $target}]]
  return $after
}

set top_arrival [balance clock_top clock_top clk $top_flops $partition_target]
set aclk_arrival [balance aclock_top aclock_top aclk $aclk_flops $top_arrival]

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
