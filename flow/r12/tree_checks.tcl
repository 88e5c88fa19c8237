# Gate group and port register arrivals against each clock's mean

proc flop_clock_pins {clock} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers that an input other than a clock or test control reaches, and
# registers that reach an output
proc port_registers {} {
  global clock_ports
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $clock_ports scan_en test_mode]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path_end [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e9] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e9] {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}

# Each gate group's mean and each port register against its clock's mean,
# late at SS and early at FF. Returns the worst port register offset.
proc report_tree_arrivals {label limit_ps} {
  global clock_ports
  set port_cells [port_registers]
  set worst 0.0
  foreach clock $clock_ports {
    set pins [flop_clock_pins $clock]
    set late_sum 0.0
    set early_sum 0.0
    set groups {}
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set late_sum [expr {$late_sum + $late}]
      set early_sum [expr {$early_sum + $early}]
      dict lappend groups [clock_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]] [list $late $early]
    }
    set late_mean [expr {$late_sum / [llength $pins]}]
    set early_mean [expr {$early_sum / [llength $pins]}]
    puts [format "%s: %s mean flop arrival %.1f ps at SS, %.1f ps at FF" $label $clock $late_mean $early_mean]

    set offsets {}
    dict for {gate arrivals} $groups {
      set late 0.0
      set early 0.0
      foreach pair $arrivals {
        set late [expr {$late + [lindex $pair 0]}]
        set early [expr {$early + [lindex $pair 1]}]
      }
      set late [expr {$late / [llength $arrivals] - $late_mean}]
      set early [expr {$early / [llength $arrivals] - $early_mean}]
      lappend offsets [list [expr {$gate eq "" ? "ungated" : $gate}] [llength $arrivals] $late $early \
        [expr {max(abs($late), abs($early))}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 4 $offsets] 0 5] {
      puts [format "%s: %s group %-55s %4d flops, mean %+6.1f ps at SS, %+6.1f ps at FF" $label $clock {*}[lrange $entry 0 3]]
    }

    set count 0
    set over 0
    foreach pin $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_cells $cell]} continue
      incr count
      set late [expr {[get_property $pin arrival_max_rise] - $late_mean}]
      set early [expr {[get_property $pin arrival_min_rise] - $early_mean}]
      set offset [expr {max(abs($late), abs($early))}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $limit_ps} {
        incr over
        puts [format "%s: port register %s off the mean by %+.1f ps at SS, %+.1f ps at FF" $label $cell $late $early]
      }
    }
    puts [format "%s: %s %d port registers, %d over %.1f ps" $label $clock $count $over $limit_ps]
  }
  return $worst
}
