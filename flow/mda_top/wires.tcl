# Wires of nets that a repair touched on a routed top
# The router takes a wire that still reaches some pins as sound and routes
# only what is missing, which left nets whose wire no longer starts at a
# pin. Every net of a new, resized or moved cell loses its wire instead, and
# is routed afresh.

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc clear_touched_wires {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
      dict set nets [$net getName] $net
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "wires cleared on $cleared nets of new, resized or moved cells"
}
