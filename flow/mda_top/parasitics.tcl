# Parasitics of a routed top at each corner
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, as the limits of the kit's other
# rule sets lie. Writes NAME_{typical,slow,fast}.spef into a folder and reads
# the slow and fast ones into their corners.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc corner_parasitics {folder name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/${name}_typical.spef
  set file [open $folder/${name}_typical.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    if {$scaled eq $text} { error "no *C_UNIT 1 PF in the extracted SPEF" }
    set file [open $folder/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $folder/${name}_$corner.spef
  }
}

# Estimates with the same spread: the platform's wire values, with 12% more
# capacitance at the slow corner and 12% less at the fast one. The platform
# has none for TopMetal1 and TopMetal2, which left the H-tree's wires free of
# charge in the estimates, so these two take the technology LEF's sheet and
# edge values at their default width.
proc corner_wire_rc {} {
  set tech [ord::get_db_tech]
  foreach name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set_layer_rc -layer $name -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
  }
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
      }
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
      }
    }
  }
}
