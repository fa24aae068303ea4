# TopMetal2 blockages along the wide supply straps
# The kit asks 5 um between TopMetal2 lines where one is wider than 2.5 um
# and they run side by side for more than 50 um (TM2.bR), and the
# technology LEF does not carry that rule. The router once laid a tap
# branch's length-matching turn 3.2 um from a strap for 623 um. A blockage
# 3.9 um deep along both long edges of every wide strap, with the router's
# own 2 um spacing to it, keeps every TopMetal2 wire 5 um away. route.tcl
# removes the blockages before it saves the database.
set band_depth [expr {round(3.9 * $dbu)}]
set wide_limit [expr {round(2.5 * $dbu)}]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set strap_bands {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_layer || [$box isVia]} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$y2 - $y1 <= $wide_limit || $x2 - $x1 <= $wide_limit} continue
      if {$x2 - $x1 >= $y2 - $y1} {
        lappend strap_bands [odb::dbObstruction_create $block $top_layer $x1 $y2 $x2 [expr {$y2 + $band_depth}]]
        lappend strap_bands [odb::dbObstruction_create $block $top_layer $x1 [expr {$y1 - $band_depth}] $x2 $y1]
      } else {
        lappend strap_bands [odb::dbObstruction_create $block $top_layer $x2 $y1 [expr {$x2 + $band_depth}] $y2]
        lappend strap_bands [odb::dbObstruction_create $block $top_layer [expr {$x1 - $band_depth}] $y1 $x1 $y2]
      }
    }
  }
}
puts "TopMetal2 blockages along wide straps: [llength $strap_bands]"
