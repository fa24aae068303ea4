# mda_top placement: global placement, scan chains, repair, legal placement
source flow/mda_top/setup.tcl
source flow/lib/scan.tcl
read_db $build/pdn/$design.odb
read_sdc $sdc
set_layout_rules

# Global placement
# The top region is about half full, so a density a little above that keeps
# the merge and phase pipeline from piling up in one corner.
global_placement -timing_driven -density 0.55

# Scan chains
# The top's chains are scan_in/scan_out bits 16 to 19: three on clk and bit
# 19 on aclk, so no chain crosses a clock. The flops of a clock are cut by x
# into two strips a chain, up the first strip and down the second in bands
# of four rows, so each chain starts and ends at the south edge by its ports.
proc chain_order {flops chains} {
  set band [expr {4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set placed [lsort -integer -index 1 [lmap inst $flops { concat $inst [$inst getLocation] }]]
  set strips [expr {2 * $chains}]
  set count [llength $placed]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set bands {}
      foreach flop [lrange $placed [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]] {
        dict lappend bands [expr {[lindex $flop 2] / int($band)}] $flop
      }
      set keys [lsort -integer [dict keys $bands]]
      if {$strip % 2} { set keys [lreverse $keys] }
      set step 0
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$step % 2} { set row [lreverse $row] }
        lappend members {*}[lmap flop $row { lindex $flop 0 }]
        incr step
      }
    }
    lappend order $members
  }
  return $order
}

proc stitch_chain {bit members} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$bit\]"]
  foreach inst $members {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst Q]
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} { remove_unloaded_ties $old }
  return [llength $members]
}

set scan_masters [dict values $scan_twins]
proc scan_flops_of {clock} {
  set names [lmap cell [all_registers -clock $clock -cells] { get_full_name $cell }]
  set block [ord::get_db_block]
  lmap name $names {
    set inst [$block findInst $name]
    expr {[[$inst getMaster] getName] in $::scan_masters ? $inst : [continue]}
  }
}
# The partitions' own chains reach scan_out bits 4c to 4c+3 of u_chc, which
# the netlist leaves tied until now.
set block [ord::get_db_block]
for {set bit 0} {$bit < 16} {incr bit} {
  set partition [$block findInst "u_ch[expr {$bit / 4}]"]
  set chain_end [output_net $partition "scan_out\[[expr {$bit % 4}]\]"]
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $chain_end
  if {$old ne "NULL"} { remove_unloaded_ties $old }
}

set aclk_flops [scan_flops_of aclk]
set clk_flops [scan_flops_of clk]
set lengths {}
foreach members [chain_order $clk_flops 3] bit {16 17 18} {
  lappend lengths [stitch_chain $bit $members]
}
lappend lengths [stitch_chain 19 [lindex [chain_order $aclk_flops 1] 0]]
puts "scan chain lengths (bits 16 to 19): $lengths"
if {2 * [lindex $lengths 3] > [tcl::mathfunc::max {*}[lrange $lengths 0 2]]} {
  puts "WARNING: the aclk chain is longer than half the longest clk chain"
}

# Port buffers and electrical repair
# buffer_ports leaves out the test inputs under case analysis, so these get
# their buffers by hand, and repair builds the scan enable's tree as well.
buffer_ports
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design -case_ports

# Setup repair and legal placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Timing at the slow corner, estimated wires, ideal clocks
estimate_parasitics -placement
set reports $build/place
file mkdir $reports
report_path_groups $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv

save_stage $build/place $design
