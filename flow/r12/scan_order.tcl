# Scan chains in leaf order, after the clock tree

# The flop whose SI an net reaches, through buffers
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The leaf buffer or clock gate that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc distance_to {inst point} {
  lassign [centre [list $inst]] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Flops of one clock-gate run, leaf by leaf. Leaves follow each other from
# the one nearest the run's entry, nearest next, and each leaf's flops are
# in serpentine order.
proc leaf_order {insts from} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set ordered {}
  set here $from
  while {[dict size $leaves]} {
    set best ""
    set best_distance 1e18
    dict for {leaf members} $leaves {
      lassign [centre $members] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set members [serpentine [dict get $leaves $best]]
    if {[distance_to [lindex $members end] $here] < [distance_to [lindex $members 0] $here]} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set here [centre [list [lindex $members end]]]
    dict unset leaves $best
  }
  return $ordered
}

# Each flop's clock arrival against its clock's mean, the larger of the late
# offset at SS and the early one at FF, in ps
proc arrival_offsets {} {
  global clock_ports
  set offsets {}
  foreach clock $clock_ports {
    set pins [all_registers -clock $clock -clock_pins]
    set late_sum 0.0
    set early_sum 0.0
    set flops {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![is_scan_flop $inst]} continue
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set late_sum [expr {$late_sum + $late}]
      set early_sum [expr {$early_sum + $early}]
      lappend flops [list $inst $late $early]
    }
    set late_mean [expr {$late_sum / [llength $flops]}]
    set early_mean [expr {$early_sum / [llength $flops]}]
    foreach entry $flops {
      lassign $entry inst late early
      dict set offsets $inst [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
    }
  }
  return $offsets
}

# A chain end whose clock lies further than the target from the mean is
# replaced by the nearest flop of the same chain that lies within it, since
# sign-off counts chain ends as port registers.
proc chain_end {members end offsets target_ps} {
  set current [lindex $members [expr {$end eq "head" ? 0 : "end"}]]
  if {[dict get $offsets $current] <= $target_ps} {
    return $current
  }
  set best $current
  set best_distance 1e18
  lassign [centre [list $current]] x y
  foreach inst $members {
    if {[dict get $offsets $inst] > $target_ps} continue
    if {$end eq "tail" && ([is_first_stage $inst] || [drives_port $inst])} continue
    set distance [distance_to $inst [list $x $y]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc restitch_by_leaf {json_file} {
  global scan_chains scan_end_target_ps
  set block [ord::get_db_block]
  set offsets [arrival_offsets]
  set ends_moved 0
  set old_nets {}
  set records {}
  set crossings_before 0
  set crossings_after 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set members {}
    set flop [next_scan_flop [$scan_in getNet]]
    while {$flop ne ""} {
      lappend members $flop
      set flop [next_scan_flop [[$flop findITerm QN] getNet]]
      if {[llength $members] > 10000} {
        error "scan: chain $chain does not end"
      }
    }
    set clock [flop_clock [lindex $members 0]]

    # Head and tail stay unless their clock is off the mean, and so does
    # the order of the clock-gate runs.
    set head [chain_end $members head $offsets $scan_end_target_ps]
    set tail [chain_end $members tail $offsets $scan_end_target_ps]
    if {$head eq $tail} {
      set head [lindex $members 0]
      set tail [lindex $members end]
    }
    if {$head ne [lindex $members 0]} {
      incr ends_moved
    }
    if {$tail ne [lindex $members end]} {
      incr ends_moved
    }
    set runs {}
    set run {}
    set gate ""
    foreach inst $members {
      if {$inst eq $head || $inst eq $tail} continue
      set this [clock_gate $inst]
      if {$this ne $gate && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set gate $this
      lappend run $inst
    }
    if {[llength $run]} {
      lappend runs $run
    }
    set scan_in_net [[[lindex $members 0] findITerm SI] getNet]
    set old_tail_net [[[lindex $members end] findITerm QN] getNet]
    set ordered [list $head]
    foreach run $runs {
      lappend ordered {*}[leaf_order $run [centre [list [lindex $ordered end]]]]
    }
    lappend ordered $tail

    for {set index 1} {$index < [llength $members]} {incr index} {
      if {[clock_leaf [lindex $members $index]] ne [clock_leaf [lindex $members $index-1]]} {
        incr crossings_before
      }
      if {[clock_leaf [lindex $ordered $index]] ne [clock_leaf [lindex $ordered $index-1]]} {
        incr crossings_after
      }
    }
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set previous [[lindex $ordered $index-1] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        error "scan: [[lindex $ordered $index-1] getName] has no QN net"
      }
      set scan_input [[lindex $ordered $index] findITerm SI]
      lappend old_nets [$scan_input getNet]
      $scan_input connect $net
    }

    # A replaced head takes the scan_in net, and a replaced tail drives
    # scan_out, directly or through the port's buffer.
    [$head findITerm SI] connect $scan_in_net
    if {$tail ne [lindex $members end]} {
      set tail_net [[$tail findITerm QN] getNet]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      # Back from the port through its buffers to the old tail's net
      set net [$scan_out getNet]
      set input ""
      while {$net ne $old_tail_net} {
        set input ""
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
          }
        }
        if {$input eq ""} {
          error "scan: scan_out\[$chain\] is not reached from [[lindex $members end] getName] through buffers"
        }
        set net [$input getNet]
      }
      if {$input eq ""} {
        $scan_out connect $tail_net
      } else {
        $input connect $tail_net
      }
    }
    lappend records [list $chain $clock [lmap inst $ordered {netlist_name [$inst getName]}]]
  }
  # Buffers that served only a scan input before go.
  set removed 0
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $removed buffers left without a load removed"
  puts "scan: shift steps between leaves, $crossings_before before and $crossings_after after the leaf order"
  puts "scan: $ends_moved chain ends replaced by flops within $scan_end_target_ps ps of the mean"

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
