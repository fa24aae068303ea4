# Skew between the clk and aclk pins that the routed top tolerates, from the worst paths between the two clocks
# LAYOUT names the database (default the final one) and SPEF the parasitics
# of a corner, with CORNER in place of its name; without SPEF the wires are
# estimated from the placement. Exits 1 on negative slack between the
# clocks, on an empty or unreadable figure, or where the shifted runs
# disagree with the tolerances.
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
set misses 0

# Figures
# Each figure is the worst slack of one corner, direction and check, with its
# path. A later aclk edge at the pin adds to the setup slack of clk>aclk and
# to the hold slack of aclk>clk, and takes the same from the other two. Port
# paths count as well, since the port delays count from a register of their
# clock and move with it (aresetn into the clk domain, for example).
set directions {clk>aclk {clk aclk} aclk>clk {aclk clk}}
set checks {setup max hold min}
set gain {clk>aclk,setup 1 clk>aclk,hold -1 aclk>clk,setup -1 aclk>clk,hold 1}

proc worst_path {launch capture delay corner} {
  set worst {}
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                  -scene $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "$launch to $capture, $delay, $corner: a path with the slack '$slack'"
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# {corner,direction,check {slack start end}} of every figure; an empty one
# has no path.
proc figures {} {
  set found {}
  foreach corner $::corners {
    dict for {direction clocks} $::directions {
      dict for {check delay} $::checks {
        dict set found $corner,$direction,$check [worst_path {*}$clocks $delay $corner]
      }
    }
  }
  return $found
}

proc lowest {found} {
  set low {}
  dict for {key path} $found {
    if {![llength $path]} continue
    if {![llength $low] || [lindex $path 0] < [lindex $low 1]} { set low [list $key [lindex $path 0]] }
  }
  return $low
}

proc verdict {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr ::misses }
}

puts "$layout, wires $wires, constraints $sdc"

# Clock edges at the pins
# The generated clock has no path from clk to aclk's pin, so the timer gives
# it no source latency and both edges leave their pins at 0. The tolerances
# below count from there.
foreach corner $corners {
  set clk_edge [rise_arrival [get_ports clk] clk $corner]
  set aclk_edge [rise_arrival [get_ports aclk] aclk $corner]
  verdict [expr {abs($clk_edge) < 1e-6 && abs($aclk_edge) < 1e-6}] \
    [format "%s: rising edge of clk at its pin %.3f ns, of aclk %.3f ns" $corner $clk_edge $aclk_edge]
}

# Worst paths between the clocks
set base [figures]
puts [format "\n%-6s %-9s %-6s %9s  %s" corner direction check "slack ns" "start, end"]
dict for {key path} $base {
  lassign [split $key ,] corner direction check
  if {![llength $path]} {
    verdict 0 "$corner $direction $check: no path"
    continue
  }
  lassign $path slack start end
  puts [format "%-6s %-9s %-6s %9.3f  %s, %s" $corner $direction $check $slack $start $end]
  if {$slack < 0} { verdict 0 "$corner $direction $check: negative slack" }
}
if {$misses} {
  puts "\nFAIL: $misses misses"
  exit 1
}

# Tolerances
# The lag of aclk is limited by hold into aclk and setup out of it, the lead
# by setup into aclk and hold out of it, each at the worse corner. Each is
# rounded down to 1 ps, so that the run shifted by it keeps positive slack.
set limits {lag {clk>aclk,hold aclk>clk,setup} lead {clk>aclk,setup aclk>clk,hold}}
puts ""
foreach side {lag lead} {
  set candidates {}
  foreach corner $corners {
    foreach figure [dict get $limits $side] {
      dict set candidates $corner,$figure [dict get $base $corner,$figure]
    }
  }
  lassign [lowest $candidates] key slack
  set tolerance($side) [expr {floor($slack * 1000.0) / 1000.0}]
  lassign [split $key ,] corner direction check
  puts [format "aclk %-4s tolerated %.3f ns, set by %s %s at %s" $side $tolerance($side) $direction $check $corner]
}

# Confirmation
# aclk's pin is moved by the tolerated lag and lead as a source latency, and
# by 0.01 ns more. Every figure must move by exactly the shift, the worst
# must stay at or above zero at the tolerance and fall below it beyond.
set steps [list \
  lag $tolerance(lag) 1 lag [expr {$tolerance(lag) + 0.01}] 0 \
  lead [expr {-$tolerance(lead)}] 1 lead [expr {-$tolerance(lead) - 0.01}] 0]
puts ""
foreach {side shift within} $steps {
  set_clock_latency -source $shift [get_clocks aclk]
  set moved [figures]
  set_clock_latency -source 0 [get_clocks aclk]
  set off {}
  dict for {key path} $moved {
    lassign [split $key ,] corner direction check
    if {![llength $path]} {
      lappend off "$key has no path"
      continue
    }
    set expected [expr {[lindex [dict get $base $key] 0] + [dict get $gain $direction,$check] * $shift}]
    if {abs([lindex $path 0] - $expected) > 0.0005} {
      lappend off [format "%s %.3f ns where %.3f was derived" $key [lindex $path 0] $expected]
    }
  }
  lassign [lowest $moved] key slack
  lassign [split $key ,] corner direction check
  set text [format "aclk %+.3f ns (%s): worst %.3f ns, %s %s at %s, %s" $shift $side $slack $direction $check $corner \
    [expr {[llength $off] ? "[llength $off] figures not as derived" : "every figure moved by the shift"}]]
  if {$within} {
    verdict [expr {![llength $off] && $slack >= 0}] $text
  } else {
    verdict [expr {![llength $off] && $slack < 0}] "$text, negative beyond the tolerance"
  }
  foreach line $off { puts "     $line" }
}

puts "\n[expr {$misses ? "FAIL: $misses misses" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
