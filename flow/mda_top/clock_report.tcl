# Clock report of the top: tap spread, insertion delay, skew and balance to the partitions at the slow and fast corners
# LAYOUT names the database (default the final one) and SPEF the parasitics
# of a corner, with CORNER in place of its name; without SPEF the wires are
# estimated from the placement. Exits 1 on any miss.
set corners {slow fast}
source flow/mda_top/setup.tcl
source flow/mda_top/clocks.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/final/$design.odb"}]
read_db $layout
set_layout_rules
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
  set wires "extracted ([string map [list CORNER {{slow,fast}}] $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Limits
set tap_spread_limit 0.1
set insertion_limit 5.1
set skew_limit 0.6
set balance_limit 0.05
set misses 0
proc check {name value limit text} {
  set ok [expr {$value <= $limit}]
  puts [format "%-4s %-22s %7.3f ns (limit %.3f) %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit $text]
  if {!$ok} { incr ::misses }
}

proc late_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late
  return $late
}

set block [ord::get_db_block]
lassign [clock_sinks clk] flops srams partition_pins
lassign [clock_sinks aclk] aclk_flops aclk_srams aclk_partitions
set top_tap [lmap iterm [[$block findNet htree_tap_top] getITerms] {
  expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
}]
if {[llength $partition_pins] != 4 || [llength $top_tap] != 1 || ![llength $flops] || ![llength $aclk_flops]} {
  puts "FAIL clock_structure          [llength $partition_pins] partition taps, [llength $top_tap] top taps, [llength $flops] clk flops, [llength $aclk_flops] aclk flops"
  exit 1
}
puts "$layout, wires $wires"
puts "clk: [llength $flops] top flops, [llength $srams] SRAMs, [llength $partition_pins] partitions; aclk: [llength $aclk_flops] flops"

foreach corner $corners {
  puts "\n$corner corner"

  # Taps
  set taps {}
  foreach pin [concat $partition_pins $top_tap] {
    dict set taps [get_full_name $pin] [rise_arrival $pin clk $corner]
  }
  dict for {name time} $taps { puts [format "     tap %-20s %7.3f ns" $name $time] }
  set tap_times [dict values $taps]
  check tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}] $tap_spread_limit \
    "over the four partition clock pins and the top's tap"

  # Every clk sink, the partitions' registers by their view's own latency
  set view [partition_view $corner]
  set sinks {}
  set latest 0.0
  set latest_name ""
  foreach pin [concat $flops $srams] {
    dict set sinks [get_full_name $pin] [rise_arrival $pin clk $corner]
    set late [late_arrival $pin clk $corner]
    if {$late > $latest} { set latest $late; set latest_name [get_full_name $pin] }
  }
  set partition_means {}
  foreach pin $partition_pins {
    lassign [partition_latency $view [get_property $pin slew_max]] own_min own_max
    set at [rise_arrival $pin clk $corner]
    dict set sinks "[get_full_name $pin] first" [expr {$at + $own_min}]
    dict set sinks "[get_full_name $pin] last" [expr {$at + $own_max}]
    lappend partition_means [expr {$at + ($own_min + $own_max) / 2.0}]
    set late [expr {[late_arrival $pin clk $corner] + $own_max}]
    if {$late > $latest} { set latest $late; set latest_name "[get_full_name $pin] and its own tree" }
  }
  check insertion $latest $insertion_limit "late, at $latest_name"

  set flop_times [lmap pin $flops { dict get $sinks [get_full_name $pin] }]
  set sram_times [lmap pin $srams { dict get $sinks [get_full_name $pin] }]
  # aclk is timed against clk, so its flops count in the skew.
  set aclk_times [lmap pin $aclk_flops { rise_arrival $pin aclk $corner }]
  set all_times [concat [dict values $sinks] $aclk_times]
  set first [tcl::mathfunc::min {*}$all_times]
  set last [tcl::mathfunc::max {*}$all_times]
  set register_times [concat $flop_times [lmap key [dict keys $sinks] { expr {[string match "u_ch*" $key] ? [dict get $sinks $key] : [continue]} }]]
  set order [lsort -real -indices $flop_times]
  puts [format "     top flops %.3f ns (%s) to %.3f ns (%s)" \
    [lindex $flop_times [lindex $order 0]] [get_full_name [lindex $flops [lindex $order 0]]] \
    [lindex $flop_times [lindex $order end]] [get_full_name [lindex $flops [lindex $order end]]]]
  puts [format "     partition registers %.3f to %.3f ns, register spread %.3f ns (share with the taps 0.3)" \
    [tcl::mathfunc::min {*}[lrange $register_times [llength $flop_times] end]] \
    [tcl::mathfunc::max {*}[lrange $register_times [llength $flop_times] end]] \
    [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
  foreach pin $srams {
    set captures [capture_flops [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]]
    set lead [expr {[mean [lmap capture $captures { rise_arrival [get_pins $capture] clk $corner }]] - [dict get $sinks [get_full_name $pin]]}]
    puts [format "     SRAM %s %.3f ns, %.3f ns ahead of its %d capture flops (share 0.3)" \
      [get_full_name $pin] [dict get $sinks [get_full_name $pin]] $lead [llength $captures]]
  }
  check skew [expr {$last - $first}] $skew_limit "over every flop, SRAM and partition register of clk and aclk"

  # Balance of the top's trees
  set top_mean [mean $flop_times]
  set partition_mean [mean $partition_means]
  check top_to_partitions [expr {abs($top_mean - $partition_mean)}] $balance_limit \
    [format "top flops %.3f ns, partition registers %.3f ns on average" $top_mean $partition_mean]
  puts [format "     aclk flops %.3f to %.3f ns, %+.3f ns from the top's clk flops on average" \
    [tcl::mathfunc::min {*}$aclk_times] [tcl::mathfunc::max {*}$aclk_times] [expr {[mean $aclk_times] - $top_mean}]]
}

puts "\n[expr {$misses ? "FAIL: $misses misses" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
