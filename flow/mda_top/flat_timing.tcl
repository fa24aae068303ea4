# Flat timing of both levels in one mode and corner, by partition position and path group
source flow/lib/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(FLAT_OUT)
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)
set problems {}

# Partition budgets
# The partition's own constraints of this mode are read in an interpreter of
# their own, where the constraint commands only record their arguments, so
# the budgets have one source. A command that this reading does not know
# stops the run rather than being skipped.
set channel_sdc $::env(CHANNEL_CONSTRAINTS)/$mode.sdc
set reader [interp create]
$reader eval {
  set clocks {}
  set constants {}
  set uncertainty {}
  set delays {}

  proc unknown {command args} { error "the budget reading does not know the command $command" }
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
      error "the budget reading sources only the sign-off helper, not $path"
    }
  }
  proc at_mean_arrival {clock} { list -clock $clock }
  proc get_ports {args} {
    if {[llength $args] != 1} { error "get_ports $args: the budget reading takes a list of names alone" }
    list ports [lindex $args 0]
  }
  foreach command {get_cells get_pins get_nets get_clocks all_inputs all_outputs current_design} {
    proc $command {args} { list objects }
  }
  foreach command {set_timing_derate set_driving_cell set_load set_max_fanout set_max_capacitance set_max_transition} {
    proc $command {args} {}
  }
  proc ports_of {objects} {
    if {[lindex $objects 0] ne "ports"} { error "a budget names something other than ports: $objects" }
    lindex $objects 1
  }
  proc create_clock {args} {
    set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    lappend ::clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]] $period [ports_of [lindex $args end]]
  }
  proc set_case_analysis {value objects} { lappend ::constants {*}[ports_of $objects] }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} { dict set ::uncertainty $side [lindex $args [expr {[lsearch -exact $args -$side] + 1}]] }
    }
  }
  proc record {direction arguments} {
    set sides {min max}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock - -reference_pin { incr index }
        -max - -min { set sides [string range $word 1 end] }
        -add_delay {}
        default {
          if {[string is double -strict $word]} {
            lappend values $word
          } elseif {[string index $word 0] eq "-"} {
            error "the budget reading does not know the option $word"
          } else {
            lappend values $word
          }
        }
      }
    }
    lassign $values value objects
    if {[llength $values] != 2 || ![string is double -strict $value]} { error "a port delay not read: $arguments" }
    lappend ::delays [list $direction $sides $value [ports_of $objects]]
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
}
set file [open $channel_sdc]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
  error "$channel_sdc: $message"
}
set clocks [$reader eval {set clocks}]
set constants [$reader eval {set constants}]
set uncertainty [$reader eval {set uncertainty}]
set delays [$reader eval {set delays}]
interp delete $reader
if {[llength $clocks] != 3} { error "$channel_sdc: expected one clock, read $clocks" }
lassign $clocks clock_name period clock_ports
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} { error "$channel_sdc: no $side uncertainty" }
}

# The last delay that names a port binds, as in the constraints
proc port_delay {port direction side} {
  set found ""
  foreach entry $::delays {
    lassign $entry entry_direction sides value patterns
    if {$entry_direction ne $direction || $side ni $sides} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set found $value }
    }
  }
  return $found
}

# Libraries, netlists, constraints and parasitics of both levels
read_technology $srams
read_corner_libraries $corner $srams
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mda_top

set partitions [lsort [lmap cell [get_cells -filter "is_hierarchical == true" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} { error "found [llength $partitions] partitions, not four: $partitions" }

# The parasitics are read before the constraints, whose port delays take
# the register nearest the mean clock arrival as their reference, and again
# after them, because the constraints' loads are timed wrongly until then.
source $platform/setRC.tcl
set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set channel_spef [string map [list CORNER $corner] $::env(CHANNEL_SPEF)]
proc read_parasitics {} {
  read_spef $::top_spef
  foreach partition $::partitions {
    read_spef -path $partition $::channel_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/$mode.sdc
read_parasitics

# Ports of each partition and their budgets
# A budget is what the path may take inside the partition: the period less
# the outside delay at most, and the negative of the minimum delay at least.
set excluded [concat $clock_ports $constants]
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern $port]} { set skip 1 }
    }
    if {$skip} continue
    set direction [get_property $pin direction]
    if {[string match scan_* $port]} {
      set group [expr {$direction eq "output" ? "register_to_scan_output" : "scan_input_to_register"}]
    } elseif {[string match ts_* $port]} {
      set group ts_input_to_register
    } else {
      set group [expr {$direction eq "output" ? "register_to_output" : "input_to_register"}]
    }
    set delay_max [port_delay $port $direction max]
    set delay_min [port_delay $port $direction min]
    if {$delay_max eq "" || $delay_min eq ""} {
      lappend problems "port $port has no [expr {$delay_max eq "" ? "maximum" : "minimum"}] delay in $channel_sdc"
      continue
    }
    dict lappend port_pins [list $partition $group] $pin
    dict set port_budgets $port [list [expr {$period - $delay_max}] [expr {-$delay_min}] $delay_max $delay_min]
    dict set crossing $partition [get_full_name [get_nets -of_objects $pin]] $port
  }
}

# Mean clock arrival at each position's registers
# As the budgets count it: rising-edge registers, no macros or clock gates,
# midway between the early and the late arrival.
set mean {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  set name [get_full_name $cell]
  set position [expr {[string first / $name] > 0 ? [string range $name 0 [string first / $name]-1] : "top"}]
  set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict lappend arrivals $position $time
}
foreach position [concat $partitions top] {
  if {![dict exists $arrivals $position]} { error "no register of $position has a clock arrival" }
  set times [dict get $arrivals $position]
  dict set mean $position [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Parasitics
# A driver without parasitics is accepted only where nothing loads its net,
# as on an unused SRAM port, which the extraction leaves without wires.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set annotation {}
set unloaded {}
set section ""
foreach line [split [string trim $text] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set annotation $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set net [get_nets -of_objects [get_pins $name]]
    set loads [concat [get_pins -of_objects $net -filter "direction != output"] [get_ports -of_objects $net]]
    if {$section eq "unannotated" && $loads eq ""} {
      regsub {\[\d+\]$} [regsub "^([join $partitions |])/" $name {*/}] {[*]} kind_of
      dict incr unloaded $kind_of
    } else {
      lappend problems "driver $name has [expr {$section eq "unannotated" ? "no" : "partial"}] parasitics and [llength $loads] loads"
    }
  } elseif {![regexp {^\[WARNING STA-1062\] generated clock aclk has a pin with no way from its master clk$} $line]} {
    lappend problems "parasitic annotation: line not read: $line"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $annotation $kind]} {
    lappend problems "parasitic annotation: no count of $kind drivers"
    dict set annotation $kind none
  }
}

# Worst path of a selection
# The report is read line by line, and a line of no known kind fails the run.
proc worst_path {side selection} {
  with_output_to_variable text {
    report_checks -path_delay $side {*}$selection -group_path_count 1 -format full \
      -fields {input_pins nets} -digits 3 -no_line_splits
  }
  set paths {}
  set path {}
  set part launch
  set net ""
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set path [dict create start $name points {} edges {} slack ""]
      set part launch
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp "^\\s+$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)\$" $line -> delay time]} {
      dict lappend path edges $time
    } elseif {[regexp "^\\s+$number\\s+$number (\\^|v) (\\S+) \\((\\S+)\\)\$" $line -> delay time edge pin cell]} {
      if {$part eq "launch"} { dict lappend path points [list $pin $time $net] }
      set net ""
    } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
      set net $name
      if {$part eq "launch" && [llength [dict get $path points]]} {
        set points [dict get $path points]
        lset points end end+1 $name
        dict set path points $points
      }
    } elseif {[regexp "^\\s+$number\\s+data arrival time\$" $line]} {
      set part capture
    } elseif {[regexp "^\\s+$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      dict set path slack $slack
      lappend paths $path
    } elseif {[regexp "^\\s+$number\\s+$number\\s+(clock network delay \\((propagated|ideal)\\)|clock uncertainty|clock reconvergence pessimism|(library|clock gating) (setup|hold|recovery|removal) time)\$" $line]} {
    } elseif {[regexp "^\\s+$number\\s+$number (\\^|v) (input|output) external delay\$" $line]} {
    } elseif {[regexp "^\\s+$number\\s+$number\\s+(input|output) external delay\$" $line]} {
    } elseif {[regexp "^\\s+$number (\\^|v) (\\S+) \\((\\S+)\\)\$" $line]} {
    } elseif {[regexp "^\\s+-?$number\\s+data (arrival|required) time\$" $line]} {
    } elseif {[regexp {^(Path Group: \S+|Path Type: (max|min)|Corner: \S+|\s+Delay\s+Time\s+Description|-+|\s*|No paths found\.)$} $line]} {
    } elseif {[regexp {^\s+\([^()]*\)$} $line]} {
    } elseif {[regexp {^\[WARNING STA-1062\] generated clock aclk has a pin with no way from its master clk$} $line]} {
    } else {
      error "report_checks: line not read: $line"
    }
  }
  set worst {}
  foreach path $paths {
    if {![llength $worst] || [dict get $path slack] < [dict get $worst slack]} { set worst $path }
  }
  return $worst
}

# Where a path crosses into or out of a partition
# The arrival is taken at the first cell pin inside for an input and at the
# last one inside for an output, so the crossing wire counts as outside.
proc crossing_of {path partition direction} {
  set points [dict get $path points]
  if {$direction eq "input"} {
    set index [lsearch -glob -index 0 $points $partition/*]
    set net [lindex $points $index 2]
  } else {
    set index [lindex [lsearch -all -glob -index 0 $points $partition/*] end]
    set net [lindex $points $index 3]
  }
  if {$index eq "" || $index < 0} { error "a path of $partition has no pin inside it: [dict get $path start] to [dict get $path end]" }
  if {[dict exists $::crossing $partition $net]} {
    set port [dict get $::crossing $partition $net]
  } elseif {[string match $partition/* $net] && [dict exists $::port_budgets [string range $net [string length $partition/] end]]} {
    set port [string range $net [string length $partition/] end]
  } else {
    error "the path from [dict get $path start] crosses $partition on net $net, which is on no port of it"
  }
  list [lindex $points $index 1] $port
}

# Path groups of each position
set groups {}
foreach partition $partitions {
  set own [get_cells $partition/*]
  dict set groups $partition register_to_register [list -from $own -to $own]
  foreach group {input_to_register ts_input_to_register scan_input_to_register} {
    dict set groups $partition $group [list -through [dict get $port_pins [list $partition $group]] -to $own]
  }
  foreach group {register_to_output register_to_scan_output} {
    dict set groups $partition $group [list -from $own -through [dict get $port_pins [list $partition $group]]]
  }
}
set top_own [lmap cell [get_cells -filter "is_hierarchical == false" *] {
  expr {[string first / [get_full_name $cell]] < 0 ? $cell : [continue]}
}]
dict set groups top register_to_register [list -from $top_own -to $top_own]
dict set groups top input_to_register [list -from [all_inputs -no_clocks] -to $top_own]
dict set groups top register_to_output [list -from $top_own -to [all_outputs]]

# Flat slack against the budgets
# Inside is the part of the worst path that the partition's own check
# charges to the partition: for an input the period less the flat slack less
# the time from the partition's mean clock arrival to the crossing; for an
# output the time from that arrival to the crossing, plus the uncertainty
# that its check adds. Alone is the slack that the partition alone would see
# on this path with the outside at its budget.
set rows {}
foreach position [dict keys $groups] {
  foreach group [dict keys [dict get $groups $position]] {
    foreach side {setup hold} {
      set path [worst_path [dict get {setup max hold min} $side] [dict get $groups $position $group]]
      if {![llength $path]} {
        lappend problems "$position $group has no $side path"
        continue
      }
      set slack [dict get $path slack]
      if {$slack < 0} { lappend problems "$position $group $side slack $slack ns" }
      lassign {- - - -} budget inside alone port
      if {$position ne "top" && $group ne "register_to_register"} {
        set direction [expr {[string match register_to_* $group] ? "output" : "input"}]
        lassign [crossing_of $path $position $direction] arrival port
        set offset [expr {$arrival - [dict get $mean $position]}]
        lassign [dict get $port_budgets $port] inside_max inside_min
        if {$side eq "setup"} {
          set span [expr {[lindex [dict get $path edges] end] - [lindex [dict get $path edges] 0]}]
          set budget $inside_max
          set inside [expr {$direction eq "input" ? $span - $slack - $offset : $offset + [dict get $uncertainty setup]}]
          set alone [expr {$budget - $inside}]
        } else {
          set budget $inside_min
          set inside [expr {$direction eq "input" ? $slack - $offset : $offset - [dict get $uncertainty hold]}]
          set alone [expr {$inside - $budget}]
        }
      } elseif {$position ne "top" && $side eq "setup"} {
        set budget [expr {$period - [dict get $uncertainty setup]}]
        set inside [expr {$budget - $slack}]
        set alone $slack
      }
      set values [lmap value [list $slack $budget $inside $alone] { if {$value eq "-"} { set value } else { format %.3f $value } }]
      lappend rows [list $position $group $side {*}$values $port [dict get $path start] [dict get $path end]]
    }
  }
}

# The whole design, each clock group
set overall {}
foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -format end -digits 3 }
  set slacks [lmap {all slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
  if {![llength $slacks]} {
    lappend problems "no $side path in the whole design"
    continue
  }
  dict set overall $side [tcl::mathfunc::min {*}$slacks]
  if {[dict get $overall $side] < 0} { lappend problems "whole design $side slack [dict get $overall $side] ns" }
}

# Reports
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set table [open $folder/${mode}_$corner.tsv w]
puts $table "# mode $mode corner $corner"
foreach position [dict keys $mean] { puts $table [join [list mean $position [format %.3f [dict get $mean $position]]] \t] }
foreach row $rows { puts $table [join [concat row $row] \t] }
foreach {side slack} $overall { puts $table [join [list overall $side $slack] \t] }
puts $table "verdict\t$verdict"
close $table

set report [open $folder/${mode}_$corner.rpt w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "netlists $::env(TOP_NETLIST), $::env(CHANNEL_NETLIST)"
puts $report "parasitics $top_spef, $channel_spef under [join $partitions {, }]"
puts $report "budgets from $channel_sdc: period $period ns, uncertainty [dict get $uncertainty setup] ns setup and [dict get $uncertainty hold] ns hold"
puts $report ""
puts $report "Mean clock arrival at the registers (ns)"
dict for {position time} $mean { puts $report [format "  %-6s %6.3f  (%d registers)" $position $time [llength [dict get $arrivals $position]]] }
puts $report ""
puts $report "Drivers without parasitics: [dict get $annotation unannotated], partly annotated: [dict get $annotation {partially unannotated}]"
dict for {kind count} $unloaded { puts $report "  $count x $kind: drives no load" }
puts $report ""
puts $report [format "%-6s %-23s %-5s %8s %8s %8s %8s  %-18s %s" position group side slack budget inside alone port "worst path"]
foreach row $rows {
  lassign $row position group side slack budget inside alone port start end
  puts $report [format "%-6s %-23s %-5s %8s %8s %8s %8s  %-18s %s -> %s" $position $group $side $slack $budget $inside $alone $port $start $end]
}
puts $report ""
dict for {side slack} $overall { puts $report "worst $side slack over the whole design: $slack ns" }
foreach problem $problems { puts $report "error: $problem" }
puts $report $verdict
close $report
puts "flat timing $mode $corner: $verdict"
foreach problem $problems { puts "error: $problem" }
exit [expr {$verdict eq "PASS" ? 0 : 1}]
