# Scan insertion on the database: scan twins, clock domains, chains by placement

# Every flop goes to its scan twin. scan_replace crashes on this kit, and the
# twins have extra pins, so each flop is rebuilt in place with its nets.
proc swap_scan_flops {} {
  global scan_flop_map
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF[A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} continue
    if {![dict exists $scan_flop_map $kind]} {
      error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster "[dict get $scan_flop_map $kind]_$flavour"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan twins"
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_source_cache
  if {[info exists clock_source_cache($net)]} {
    return $clock_source_cache($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_source_cache($net) $source
  return $source
}

proc flop_clock {inst} {
  return [clock_source [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage takes its D straight from a flop of the other
# domain, through buffers at most.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return [expr {[flop_clock $driver] ne [flop_clock $inst]}]
    }
    if {![regexp {^BUF} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Flops in serpentine order over 5.4 um bands, so that a run of the list is
# a compact patch of the layout.
proc serpentine {insts} {
  set band 5400
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# The clock gate whose output clocks a flop, or "" for the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Flops of one clock in chain order. The tree builder balances each clock
# gate's subtree on its own and the subtrees against each other only
# coarsely, so a shift step between two subtrees sees their skew as a hold
# miss. The flops of each gate are kept together, each group in serpentine
# order, and the groups follow each other in the serpentine order of their
# centres. A chain then crosses between subtrees about once a group.
proc chain_order {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate $inst] $inst
  }
  set band 5400
  set keyed {}
  dict for {gate members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round($sx / [llength $members])}]
    set row [expr {round($sy / [llength $members]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $gate]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $item 2]]]
  }
  puts "scan: [llength $insts] flops in [dict size $groups] clock-gate groups"
  return $ordered
}

proc distance {inst bterm} {
  set a [$inst getBBox]
  set b [$bterm getBBox]
  return [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2)
              + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# scan_out ports leave synthesis on tie cells, which are removed here.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match BUF* $master]} {
      if {[string match BUF* $master]} {
        set input [[$inst findITerm A] getNet]
        foreach other [$input getITerms] {
          if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$other getInst]
          }
        }
      }
      odb::dbInst_destroy $inst
    } else {
      error "scan: [$bterm getName] is driven by [$inst getName], not a tie cell"
    }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains {json_file} {
  global scan_chains scan_max_length scan_chains_by_clock
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [flop_clock $inst]
    if {![dict exists $scan_chains_by_clock $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domains $clock $inst
  }

  set chain 0
  set records {}
  dict for {clock count} $scan_chains_by_clock {
    set flops [chain_order [dict get $domains $clock]]
    set total [llength $flops]
    # Too many flops still get stitched, so that placement goes on, but the
    # floorplan check fails on every chain over the limit.
    if {$total > $count * $scan_max_length} {
      puts "scan: WARNING $total $clock flops do not fit $count chains of $scan_max_length"
    }
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set members [lrange $flops $first $last]
      set scan_in [port_net "scan_in\[$chain\]"]
      set scan_out [port_net "scan_out\[$chain\]"]

      # The chain runs towards its scan_out pin, so that the last flop is
      # the end of the patch nearest to it.
      if {[distance [lindex $members 0] $scan_out] < [distance [lindex $members end] $scan_out]} {
        set members [lreverse $members]
      }

      # The chain must not end on a synchronizer's first stage, and its last
      # flop must drive scan_out alone.
      for {set end [expr {[llength $members] - 1}]} {$end >= 0} {incr end -1} {
        set inst [lindex $members $end]
        if {![is_first_stage $inst] && ![drives_port $inst]} break
      }
      if {$end < 0} {
        error "scan: chain $chain has no flop that can end it"
      }
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

      set net [$scan_in getNet]
      set names {}
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend names [netlist_name [$inst getName]]
      }
      free_output_port $scan_out
      $scan_out connect $net

      lappend records [list $chain $clock $names]
      puts "scan: chain $chain on $clock, [llength $names] flops"
      incr chain
    }
  }
  if {$chain != $scan_chains} {
    error "scan: $chain chains stitched, $scan_chains wanted"
  }

  set out [open $json_file w]
  puts $out "\{\"chains\": \["
  set separator ""
  foreach record $records {
    lassign $record index clock names
    set quoted [lmap name $names {json_string $name}]
    puts -nonewline $out "$separator  \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"inverting\": true,\n   \"flops\": \[[join $quoted {, }]\]\}"
    set separator ",\n"
  }
  puts $out "\n\]\}"
  close $out
}

# Names as the netlist writes them, without the database's escapes
proc netlist_name {name} {
  return [string map {\\ {}} $name]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
