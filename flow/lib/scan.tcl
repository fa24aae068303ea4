# Scan flops and chains, edited in the database

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Net on a port, made if the netlist left the port open
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Net on an instance's output, made if nothing reads it yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Every flop to its scan twin
# The twin has two pins more, so each flop is made anew under its own name
# with its nets. The test enable goes on the scan enable port, and the scan
# data on the flop's own output until the chains are stitched.
proc swap_scan_flops {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect [output_net $twin Q]
    incr count
  }
  return $count
}

# Scan flops in chain order
# The flops are cut by x into two strips a chain, each taken as a serpentine
# of bands four rows high: down the first strip and up the second, so every
# chain starts and ends at the north edge, where its ports are.
proc scan_chain_order {chains} {
  global scan_twins
  set block [ord::get_db_block]
  set band [expr {4 * 3.78 * [$block getDbUnitsPerMicron]}]
  set scan_masters [dict values $scan_twins]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set strips [expr {2 * $chains}]
  set count [llength $flops]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$strip * $count / $strips}]
      set last [expr {($strip + 1) * $count / $strips - 1}]
      set bands {}
      foreach flop [lrange $flops $first $last] {
        dict lappend bands [expr {[lindex $flop 2] / int($band)}] $flop
      }
      set keys [lsort -integer [dict keys $bands]]
      if {$strip % 2 == 0} {
        set keys [lreverse $keys]
      }
      set step 0
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$step % 2} {
          set row [lreverse $row]
        }
        foreach flop $row {
          lappend members [lindex $flop 0]
        }
        incr step
      }
    }
    lappend order $members
  }
  return $order
}

# Chains from scan_in[i] through the flops to scan_out[i]
# The output port leaves the constant that the netlist gave it, and a tie
# cell left without loads is removed.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set lengths {}
  set chain 0
  foreach members [scan_chain_order $chains] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [output_net $inst Q]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      remove_unloaded_ties $old
    }
    lappend lengths [llength $members]
    incr chain
  }
  return $lengths
}

proc remove_unloaded_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
