# Steps shared by the layout scripts of every level

# Views are the flow platform's, as sign-off reads them, and the kit's SRAM
# library for the macros that the platform lacks.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc macro_view {macro kind corner} {
  global kit platform
  set name [expr {$kind eq "lef" ? "$macro.lef" : "${macro}_$corner.lib"}]
  if {[file exists $platform/$kind/$name]} {
    return [liberty_fixed $platform/$kind/$name]
  }
  return $kit/sg13g2_sram/$kind/$name
}

# The platform's single-port SRAM Liberty writes its output capacitance limit
# in farads (6.4e-14), which repair reads as no load at all and answers with
# a buffer on every read output. Layout reads a run-time copy under build/kit
# with 0.064 pF; the constraints hold these pins to the same 64 fF.
proc liberty_fixed {path} {
  if {[file extension $path] ne ".lib"} {
    return $path
  }
  set file [open $path]
  set text [read $file]
  close $file
  set fixed [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
  if {$fixed eq $text} {
    return $path
  }
  file mkdir build/kit
  set copy build/kit/[file tail $path]
  set file [open $copy.[pid] w]
  puts -nonewline $file $fixed
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}

# Technology, cells and macros
proc read_technology {macros} {
  global platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef [macro_view $macro lef {}]
  }
}

# Timing views of one corner, or of several in one session
# The SRAM views are characterized at -55 C where the cells have -40 C.
proc read_corner_libraries {corners macros} {
  global platform
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set srams [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty {*}$scope $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
      read_liberty {*}$scope [macro_view $macro lib $srams]
    }
  }
}

# Wire values and cells that layout leaves alone
proc set_layout_rules {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_*}
}

# Database and DEF of a finished stage
proc save_stage {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

# Timing by path group
# Ports and registers are grouped after the constraints are read, so the
# reports show each budget apart.
proc report_path_groups {file} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set registers [all_registers]
  group_path -name input_to_register -from $inputs -to $registers
  group_path -name register_to_output -from $registers -to $outputs
  group_path -name input_to_output -from $inputs -to $outputs
  group_path -name register_to_register -from $registers -to $registers

  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $file
}
