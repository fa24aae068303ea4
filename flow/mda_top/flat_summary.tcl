# Table of the flat timing runs: every mode, corner, position and path group
lassign $argv folder modes corners
set problems {}
set rows {}
set keys {}
set missing {}

# Results of each run
foreach mode $modes {
  foreach corner $corners {
    set path $folder/${mode}_$corner.tsv
    if {[catch {open $path} file]} {
      lappend problems "no result of $mode at $corner: $path"
      dict set missing $mode $corner 1
      continue
    }
    set verdict ""
    set lines [split [string trimright [read $file] \n] \n]
    if {[lindex $lines 0] ne "# mode $mode corner $corner"} { lappend problems "$path: not the result of $mode at $corner" }
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        mean { dict set mean $mode $corner [lindex $fields 1] [lindex $fields 2] }
        row {
          if {[llength $fields] != 11} {
            lappend problems "$path: line not read: $line"
            continue
          }
          lassign [lrange $fields 1 end] position group side slack budget inside alone port start end
          set key [list $position $group $side]
          if {$key ni $keys} { lappend keys $key }
          dict set rows $mode $key $corner [list $slack $budget $inside $alone $port $start $end]
        }
        overall {}
        verdict { set verdict [lindex $fields 1] }
        default { lappend problems "$path: line not read: $line" }
      }
    }
    close $file
    if {$verdict ne "PASS"} { lappend problems "the run of $mode at $corner says [expr {$verdict eq "" ? "nothing" : $verdict}]" }
  }
}

proc worst {values corners pick} {
  set best ""
  foreach value $values corner $corners {
    if {$value eq "" || $value eq "-"} continue
    if {$best eq "" || ($pick eq "min" ? $value < [lindex $best 0] : $value > [lindex $best 0])} { set best [list $value $corner] }
  }
  return $best
}

# Table and worst paths of each mode
set out [open $folder/summary.rpt w]
proc line {text} {
  puts $text
  puts $::out $text
}
line "Flat timing across both levels: slack in ns by position and path group, beside the partition's budget"
line "budget and inside: what the path may take and takes inside the partition; use: inside over budget at setup"
foreach mode $modes {
  line ""
  line "Mode $mode"
  line [format "%-8s %-23s | %7s %7s %7s | %7s %7s %5s | %7s %7s %7s | %7s %7s" \
    "" "" "setup" "" "" "budget" "inside" "use" "hold" "" "" "min" "inside"]
  line [format "%-8s %-23s | %7s %7s %7s | %7s %7s %5s | %7s %7s %7s | %7s %7s" \
    position group {*}$corners max max "" {*}$corners "" min]
  set positions {}
  foreach key $keys { if {[lindex $key 0] ni $positions} { lappend positions [lindex $key 0] } }
  set details {}
  foreach position $positions {
    set groups {}
    foreach key $keys { if {[lindex $key 0] eq $position && [lindex $key 1] ni $groups} { lappend groups [lindex $key 1] } }
    foreach group $groups {
      set cells {}
      foreach side {setup hold} {
        set slacks {}
        set insides {}
        set budget -
        foreach corner $corners {
          set key [list $position $group $side]
          if {![dict exists $rows $mode $key $corner]} {
            if {![dict exists $missing $mode $corner]} { lappend problems "$mode $corner: no $side row of $position $group" }
            lappend slacks ""
            lappend insides ""
            continue
          }
          lassign [dict get $rows $mode $key $corner] slack budget inside
          lappend slacks $slack
          lappend insides $inside
          if {[string is double -strict $slack] && $slack < 0} { lappend problems "$mode $corner: $position $group $side slack $slack" }
        }
        set pick [expr {$side eq "setup" ? "max" : "min"}]
        set extreme [worst $insides $corners $pick]
        set inside [if {$extreme eq ""} { list - } else { lindex $extreme 0 }]
        set use [expr {$side eq "setup" && $inside ne "-" && $budget ne "-" ? "[expr {round(100.0 * $inside / $budget)}]%" : ""}]
        lappend cells [concat $slacks $budget $inside]
        if {$side eq "setup"} { lappend cells $use }
        set worst_slack [worst $slacks $corners min]
        if {$worst_slack ne ""} {
          lassign [dict get $rows $mode [list $position $group $side] [lindex $worst_slack 1]] slack budget inside alone port start end
          lappend details [format "%-8s %-23s %-5s %7s at %-7s %s -> %s%s" $position $group $side $slack [lindex $worst_slack 1] \
            $start $end [expr {$port eq "-" ? "" : " (through $port)"}]]
        }
      }
      lassign $cells setup use hold
      line [format "%-8s %-23s | %7s %7s %7s | %7s %7s %5s | %7s %7s %7s | %7s %7s" $position $group {*}$setup $use {*}$hold]
    }
  }
  line ""
  line "Worst path of each group, mode $mode"
  foreach detail $details { line $detail }
}

line ""
foreach problem $problems { line "error: $problem" }
line [expr {[llength $problems] ? "FAIL" : "PASS"}]
close $out
exit [expr {[llength $problems] ? 1 : 0}]
