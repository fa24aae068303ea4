# Flat timing across both levels: each level's final netlist and extracted parasitics, at the slow and fast corners
# MODE names the mode (func or shift). TOP_NETLIST, TOP_SPEF, CHANNEL_NETLIST
# and CHANNEL_SPEF name the inputs, a SPEF with CORNER in place of the
# corner's name. Exits 1 on negative slack anywhere, or when a group of a
# partition position finds no path.
source flow/lib/common.tcl
set mode $::env(MODE)
set corners {slow fast}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# Libraries of both levels, no partition view
read_technology $srams
define_corners {*}$corners
foreach corner $corners {
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach sram $srams { read_liberty -corner $corner [macro_view $sram lib $macros] }
}

# Netlists, constraints and parasitics
# The partition's parasitics are read once for each copy, under its
# instance path.
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mda_top

# The link flattens the partitions, whose cells keep their instance path.
set registers [all_registers -cells]
set owner [dict create]
foreach cell $registers {
  set name [get_full_name $cell]
  set slash [string first / $name]
  dict lappend owner [expr {$slash > 0 ? [string range $name 0 $slash-1] : ""}] $cell
}
set partitions [lsort [lsearch -all -inline -not [dict keys $owner] ""]]
if {[llength $partitions] != 4} { error "found registers of [llength $partitions] partitions, not four: $partitions" }
set ::clock_tree_built 1
read_sdc constraints/mda_top/$mode.sdc
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(TOP_SPEF)]
  foreach partition $partitions {
    read_spef -corner $corner -path $partition [string map [list CORNER $corner] $::env(CHANNEL_SPEF)]
  }
}

# Path groups of each position
# A partition's input paths are those that end at its registers and start
# anywhere else, its output paths the reverse. The partition budgets are
# the budget sheet's, counted inside the partition from its own mean clock
# arrival. The flat slack covers both levels at once, so a path within its
# budget can still fail here.
set budgets {
  input_to_register    "1.6 ns max inside (timestamps 0.3 ns min inside)"
  register_to_output   "1.6 ns max, 0.4 ns min inside"
  register_to_register "6.666 ns less 0.2 ns and 5%"
}
foreach partition $partitions {
  set own [dict get $owner $partition]
  set outside [concat [lmap key [dict keys $owner] { expr {$key ne $partition ? [dict get $owner $key] : [continue]} }]]
  set outside [concat {*}$outside]
  group_path -name ${partition}_input_to_register -from [concat $outside [all_inputs]] -to $own
  group_path -name ${partition}_register_to_output -from $own -to [concat $outside [all_outputs]]
  group_path -name ${partition}_register_to_register -from $own -to $own
}

proc group_slack {group side corner} {
  with_output_to_variable text {
    report_checks -path_group $group -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3
  }
  if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return "" }
  return $slack
}

set failures 0
set out [open build/mda_top/flat/$mode.rpt w]
proc line {text} {
  puts $text
  puts $::out $text
}
line "Flat timing, mode $mode: both levels' final netlists and extracted parasitics"
line [format "%-8s %-22s %-46s %9s %9s %9s %9s" position group budget "setup slow" "setup fast" "hold slow" "hold fast"]
foreach partition $partitions {
  foreach {kind budget} $budgets {
    set row {}
    foreach {side corner} {max slow max fast min slow min fast} {
      set slack [group_slack ${partition}_$kind $side $corner]
      if {$slack eq ""} {
        lappend row "none"
        incr failures
      } else {
        lappend row [format %.3f $slack]
        if {$slack < 0} { incr failures }
      }
    }
    line [format "%-8s %-22s %-46s %9s %9s %9s %9s" $partition $kind $budget {*}$row]
  }
}

# The whole design
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3
    }
    set slacks [lmap {all slack} [regexp -all -inline {([-0-9.]+)\s+\((?:MET|VIOLATED)\)} $text] { set slack }]
    set worst [tcl::mathfunc::min {*}$slacks]
    line [format "worst %s slack at the %s corner over every group: %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
    if {$worst < 0} { incr failures }
  }
}
with_output_to_variable text { report_parasitic_annotation }
line [string trim $text]

line [expr {$failures ? "FAIL: $failures misses" : "PASS"}]
close $out
exit [expr {$failures ? 1 : 0}]
