# Synthesis of one level for gatesyn: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/tools.mk exports them.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# Views
# The flow platform's views, as sign-off reads them, and the kit's SRAM
# library for the macros that the platform lacks. Liberty at the slow corner,
# macros last.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc macro_view {name kind} {
  global kit platform reports
  if {![file exists $platform/$kind/$name]} {
    return $kit/sg13g2_sram/$kind/$name
  }
  if {$kind ne "lib"} {
    return $platform/$kind/$name
  }

  # The platform's single-port SRAM Liberty writes its output capacitance
  # limit in farads (6.4e-14); the run reads a copy with 0.064 pF.
  set file [open $platform/$kind/$name]
  set text [read $file]
  close $file
  set fixed [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
  if {$fixed eq $text} {
    return $platform/$kind/$name
  }
  set file [open $reports/$name w]
  puts -nonewline $file $fixed
  close $file
  return $reports/$name
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty [macro_view ${macro}_slow_1p08V_125C.lib lib]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library [macro_view $macro.lef lef]
}

# Cells kept out of synthesis
# Scan flops come in by a swap after the floorplan, and clock gates only where
# the RTL instantiates them through its wrapper.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written
# Until the RTL is frozen every register stays, so the sign-off RTL check can
# pair them by name; no register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
# One compilation unit, so that the macros of mda_pkg.sv reach every file,
# and no assertions, as in sign-off's reader. An assertion whose action writes
# a simulation flag is refused unless assertions are left out.
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
link_design $top

# Clock gates stay even where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
write_netlist $out

# Reports
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Cell counts by kind, from the cell report
set kinds {macros registers clock_gates buffers ties logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set report [open $reports/cells.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+)\s*$} $line -> number cell_area cell]} {
    continue
  }
  switch -glob $cell {
    RM_* { set kind macros }
    sg13g2_*df* { set kind registers }
    sg13g2_*gcp* { set kind clock_gates }
    sg13g2_buf_* { set kind buffers }
    sg13g2_tie* { set kind ties }
    default { set kind logic }
  }
  incr count($kind) $number
  set area($kind) [expr {$area($kind) + $cell_area}]
}
close $report
set cells 0
set cell_area 0.0
foreach kind [lrange $kinds 1 end] {
  incr cells $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
set summary [open $reports/counts.rpt w]
foreach kind $kinds {
  puts $summary [format "%-24s %8d %12.1f um2" $kind $count($kind) $area($kind)]
}
puts $summary [format "%-24s %8d %12.1f um2" "cells" $cells $cell_area]
puts $summary [format "%-24s %8d %12.1f um2" "cells without buffers" \
  [expr {$cells - $count(buffers)}] [expr {$cell_area - $area(buffers)}]]
close $summary
