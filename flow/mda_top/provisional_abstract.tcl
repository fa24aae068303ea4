# Provisional LEF and Liberty of mda_channel: tclsh provisional_abstract.tcl OUT_DIR
# The top uses them until the partition has views of its own. Its arcs are
# the partition's port budgets, so top-level slack from them is an estimate.

set root [file normalize [file join [file dirname [info script]] ../..]]
set out_dir [file normalize [lindex $argv 0]]
file mkdir $out_dir

set package [open $root/rtl/common/mda_pkg.sv]
regexp {LANES\s*=\s*(\d+)} [read $package] -> lanes
close $package

# Outline
set width 1229.0
set height 1133.0

# Ports as placed in R0: name, width, direction, edge
# This follows the partition's pin plan: hop signals at equal heights on
# both side edges, the clock tap at the middle of the logic's north edge.
set ports [list \
  {scan_in 4 input north} {scan_out 4 output north} {scan_mode 1 input north} {scan_en 1 input north} \
  {cfg_data 32 input north} {cfg_addr 4 input north} {cfg_wr 1 input north} {rst_n 1 input north} \
  {ctl_strobe 1 input north} {ctl_bin 8 input north} {ctl_run 1 input north} \
  {ctl_clear 1 input north} {ctl_dump 1 input north} {clk 1 input tap} \
  [list ts_valid $lanes input south] [list ts_time [expr {40 * $lanes}] input south] \
  [list ts_count [expr {24 * $lanes}] input south] \
  {res_in_valid 1 input west} {res_in_last 1 input west} {res_in_ready 1 output west} {res_in_data 64 input west} \
  {res_out_valid 1 output east} {res_out_last 1 output east} {res_out_ready 1 input east} {res_out_data 64 output east}]

# Pin rows
set start(north) 806.40
set pitch(north) 6.72
set start(tap) 1006.56
set pitch(tap) 0.0
set start(south) 40.32
set pitch(south) 5.76
set start(west) 21.0
set pitch(west) 2.52
set start(east) 21.0
set pitch(east) 2.52

proc bits {name size} {
  if {$size == 1} { return [list $name] }
  set names {}
  for {set bit 0} {$bit < $size} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

foreach edge {north tap south west east} { set next($edge) $start($edge) }
set pins {}
foreach port $ports {
  lassign $port name size direction edge
  foreach bit [bits $name $size] {
    lappend pins [list $bit $direction $edge $next($edge)]
    set next($edge) [expr {$next($edge) + $pitch($edge)}]
  }
}
foreach edge {north south} {
  if {$next($edge) > $width} { error "$edge pins run past the outline ($next($edge) um)" }
}

# LEF
set lef [open $out_dir/mda_channel.lef w]
puts $lef "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mda_channel\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mda_channel 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
set half 0.15
foreach pin $pins {
  lassign $pin name direction edge along
  switch $edge {
    north - tap { set layer Metal4; set box [list [expr {$along - $half}] [expr {$height - 1.0}] [expr {$along + $half}] $height] }
    south { set layer Metal4; set box [list [expr {$along - $half}] 0 [expr {$along + $half}] 1.0] }
    west  { set layer Metal3; set box [list 0 [expr {$along - $half}] 1.0 [expr {$along + $half}]] }
    east  { set layer Metal3; set box [list [expr {$width - 1.0}] [expr {$along - $half}] $width [expr {$along + $half}]] }
  }
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER $layer ;\n        RECT [join [lmap v $box {format %.3f $v}]] ;\n    END\n  END $name"
}

# Supply straps on TopMetal1, as the partition's grid presents them
set strap_width 4.0
set strap_pitch 75.0
foreach {net use offset} {VDD POWER 20.0 VSS GROUND 57.5} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
  for {set x $offset} {$x + $strap_width / 2 < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" [expr {$x - $strap_width / 2}] [expr {$x + $strap_width / 2}] $height]
  }
  puts $lef "    END\n  END $net"
}

# The partition routes Metal1 to Metal5 under its whole outline.
puts $lef "  OBS"
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
puts $lef "  END\nEND mda_channel\n\nEND LIBRARY"
close $lef

# Liberty at the slow corner, with the partition budgets as arcs
set budget_in 1.6
set budget_out 1.6
set lib [open $out_dir/mda_channel_slow.lib w]
puts $lib "library (mda_channel_slow) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  default_max_transition : 1.0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;"
set widths {}
foreach port $ports {
  set size [lindex $port 1]
  if {$size > 1 && $size ni $widths} { lappend widths $size }
}
foreach size [lsort -integer $widths] {
  puts $lib "  type (bus_$size) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $size;\n    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
}
puts $lib "  cell (mda_channel) {\n    area : [expr {$width * $height}];\n    is_macro_cell : true;"
proc scalar {name value} { return "        $name (scalar) { values (\"$value\"); }" }
foreach port $ports {
  lassign $port name size direction
  set group [expr {$size > 1 ? "bus" : "pin"}]
  puts $lib "    $group ($name) \{"
  if {$size > 1} { puts $lib "      bus_type : bus_$size;" }
  puts $lib "      direction : $direction;"
  if {$name eq "clk"} {
    puts $lib "      clock : true;\n      capacitance : 0.02;\n    \}"
    continue
  }
  if {$direction eq "input"} {
    puts $lib "      capacitance : 0.005;"
    foreach {kind value} [list setup_rising $budget_in hold_rising 0.0] {
      puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $kind;"
      puts $lib "[scalar rise_constraint $value]\n[scalar fall_constraint $value]\n      \}"
    }
  } else {
    puts $lib "      max_capacitance : 0.3;"
    puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
    puts $lib "[scalar cell_rise $budget_out]\n[scalar cell_fall $budget_out]"
    puts $lib "[scalar rise_transition 0.15]\n[scalar fall_transition 0.15]\n      \}"
  }
  puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib

puts "provisional abstract: [llength $pins] pins in $out_dir"
