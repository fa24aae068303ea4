# Clock arrivals of the top and the partitions' own latency, for the clock tree and its report

# Rising-edge arrival of a clock at a pin in one corner, midway between early and late
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin in the $corner corner: $text"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of a clock's flops, SRAMs and partitions, apart; clock gates are
# no sinks. The SRAM views have no register groups, so their clock pins are
# found by the clock nets.
proc clock_sinks {clock} {
  set flops {}
  set srams {}
  set partitions {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] eq "mda_channel"} {
      lappend partitions $pin
    } elseif {[file tail [get_full_name $pin]] ni {A_CLK B_CLK} && ![string match *lgcp* [get_property $inst ref_name]]} {
      lappend flops $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "mda_channel"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      with_output_to_variable text {report_arrival -scene [lindex $::corners 0] $pin}
      if {[string first "($clock ^) r" $text] >= 0} { lappend srams $pin }
    }
  }
  list $flops $srams $partitions
}

# The partition's clock tree delay from clk to its registers, from its
# Liberty view: {min max} of the min and max clock tree path arcs at the
# given input slew.
proc partition_latency {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { set start [string first {pin(clk)} $text] }
  if {$start < 0} { error "$view has no clk pin" }
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} { error "$view gives no $kind on clk" }
    set block [string range $text $at [string first "cell_fall" $text $at]]
    if {![regexp {values\s*\(([^;]*)\)\s*;} $block -> values]} { error "$view: no values for $kind" }
    set values [regexp -all -inline {[-0-9.eE+]+} [string map {\" " " , " " \\ " "} $values]]
    if {[regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $block -> index]} {
      set index [regexp -all -inline {[-0-9.eE+]+} $index]
      lappend found [interpolate $index [lrange $values 0 [expr {[llength $index] - 1}]] $slew]
    } else {
      lappend found [lindex $values 0]
    }
  }
  return $found
}

proc interpolate {index values at} {
  if {[llength $index] == 1 || $at <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$at <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
}

# The partition view of a corner, beside the slow one
proc partition_view {corner} {
  string map [list _slow.lib _$corner.lib] $::channel_lib
}

# Clock pins of the flops that capture an SRAM's read data
proc capture_flops {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { lappend pins "[[$load getInst] getName]/CLK" }
    }
  }
  return $pins
}
