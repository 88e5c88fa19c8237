# Second ECO round, on the first round's routed database and its own
# extraction. The first round repairs on the extraction of the finished
# database and then routes its changes again, and the new wires move a few
# figures past their limits. This round reads them on the new extraction,
# as sign-off does, and repairs what is left:
#   1. port registers whose clock arrives too far after the mean arrival
#      take their clock one tree level higher;
#   2. nets over the slew limit less a margin get their loads split by
#      place, each group behind a buffer at its centre (or halfway along
#      the wire, for one group), and a weak driver gets a buffer beside it.
#      The resizer cannot do this here: with parasitics read from SPEF it
#      repairs on wire load models (EST-0027), and with parasitics estimated
#      from placement it finds no net over the limit at all, while the
#      extracted wires of the worst nets carry 7.5 to 8.7 kOhm;
#   3. hold, with the first round's margin.
# Legalisation and routing of the changes follow the first round.
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/prs/routing.tcl
set ::clock_tree_built 1
read_design $build/7_eco.odb
dont_use_cells
foreach cell $hold_buffers {
  unset_dont_use [get_lib_cells */$cell]
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_eco.spef
}
budgets_follow_tree

# Settings of this round
# Sign-off holds each port register within 5% of the period or 30 ps of
# the mean arrival, whichever is wider, at every corner. A register later
# than the target below takes its clock one level higher in the tree.
set port_skew_pct 5.0
set port_skew_floor_ps 30.0
set port_skew_target_frac 0.75
# Slew: nets within 10% of the limit are split into groups of loads at
# most 20 um across (half perimeter) and 12 loads, each group away from
# the driver behind a BUFx4f at its centre.
set slew_limit_sdc_ps 320.0
set eco2_slew_margin_pct 10
set eco2_group_span_um 20.0
set eco2_group_fanout 12
set eco2_slew_buffer BUFx4f_ASAP7_75t_L

proc eco2_report {label} {
  puts "eco2: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco2_report "extracted, before the round"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Clock nets that this round reconnects, routed again at the end
set moved_nets {}

remove_fillers
global_route -start_incremental

# 1. Port registers
# Registers on port paths: those that an input reaches, other than the
# clocks and the test controls, and those that reach an output.
set outside_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni [concat $clock_ports scan_en test_mode]} {
    lappend outside_ports $port
  }
}
set port_cells {}
foreach path_end [find_timing_paths -from $outside_ports -path_delay min_max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e9] {
  set pin [get_property $path_end endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e9] {
  set pin [get_property $path_end startpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
puts "eco2: [dict size $port_cells] registers and macros on port paths"

# Each clock's mean arrival at its registers, late at SS and early at FF
set period_ps [expr {[get_property [get_clocks clk] period]}]
set skew_limit [expr {max($port_skew_pct / 100.0 * $period_ps, $port_skew_floor_ps)}]
set skew_target [expr {$port_skew_target_frac * $skew_limit}]
set port_regs 0
set port_moves 0
foreach clock $clock_ports {
  # flops only: the macros take the clock early on purpose
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend pins $pin
    }
  }
  set late_sum 0.0
  set early_sum 0.0
  foreach pin $pins {
    set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
    set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
  }
  set late_mean [expr {$late_sum / [llength $pins]}]
  set early_mean [expr {$early_sum / [llength $pins]}]
  puts [format "eco2: %s mean arrival %.1f ps at SS, %.1f ps at FF; port limit %.1f ps, target %.1f ps" \
    $clock $late_mean $early_mean $skew_limit $skew_target]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![dict exists $port_cells $cell_name]} continue
    incr port_regs
    set late [expr {[get_property $pin arrival_max_rise] - $late_mean}]
    set early [expr {[get_property $pin arrival_min_rise] - $early_mean}]
    if {abs($early) > $skew_target || $late < -$skew_target} {
      puts [format "eco2: port register %s off the mean by %+.1f ps at SS and %+.1f ps at FF, left as it is" \
        $cell_name $late $early]
    }
    if {$late <= $skew_target} continue
    # Late: hang the clock pin on the input net of its leaf buffer.
    set leaf_net [get_nets -of_objects $pin]
    set leaf_driver [get_pins -of_objects $leaf_net -filter "direction == output"]
    set leaf_cell [get_cells -of_objects $leaf_driver]
    if {![string match BUF* [get_property $leaf_cell ref_name]]} {
      puts "eco2: port register $cell_name is late by [format %.1f $late] ps behind [get_property $leaf_cell ref_name], left as it is"
      continue
    }
    set upper_net [get_nets -of_objects [get_pins -of_objects $leaf_cell -filter "direction == input"]]
    set pin_name [get_full_name $pin]
    disconnect_pin [get_full_name $leaf_net] $pin
    connect_pin [get_full_name $upper_net] [get_pins $pin_name]
    dict set moved_nets [get_full_name $leaf_net] 1
    dict set moved_nets [get_full_name $upper_net] 1
    incr port_moves
    puts [format "eco2: port register %s late by %.1f ps at SS: clock from %s to %s" \
      $cell_name $late [get_full_name $leaf_net] [get_full_name $upper_net]]
  }
}
puts "eco2: $port_regs port registers, $port_moves clocks moved up one level"

# 2. Slew, on the extracted parasitics
# Each net with a pin over the slew limit less the margin has its loads
# split by place into groups no wider than the group span below and no
# larger than the group fanout, and each group away from the driver gets a
# buffer at its centre. Where the loads form one group, the net is one long
# wire, and its buffer goes halfway between the driver and the loads. A
# driver weaker than the buffer gets one beside it too. In the first run of
# this round, without that, the one pin left over the limit was a group
# buffer's input behind an OA21x2 (329 ps at SS).
set slew_limit_ps [expr {(1.0 - $eco2_slew_margin_pct / 100.0) * $slew_limit_sdc_ps}]
set_max_transition $slew_limit_ps [current_design]
set report $build/reports/eco2_slew.rpt
report_check_types -max_slew -violators > $report
budgets_follow_tree
set fh [open $report]
set slow_nets {}
foreach line [split [read $fh] \n] {
  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set slow_nets [get_full_name $net] $net
  }
}
close $fh
puts "eco2: [dict size $slow_nets] nets with a pin over [format %.0f $slew_limit_ps] ps"

proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name in the database"
  }
  return $inst
}

proc db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco2: no net $name in the database"
  }
  return $net
}

# centre of a pin's instance, in um
proc pin_place {pin} {
  set box [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Splits a list of {pin x y} at the median of its wider side until each
# group fits the span and the fanout.
proc split_loads {loads span fanout} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= 1 || ($width + $height <= $span && [llength $loads] <= $fanout)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
            [split_loads [lrange $sorted $half end] $span $fanout]]
}

# Drive strength from a cell name: BUFx6f and OA21x2 give 6 and 2, and a
# name without one (the hold cells) counts as the weakest.
proc drive_strength {master} {
  if {[regexp {x([0-9]+)(f|_)} $master -> strength]} {
    return $strength
  }
  return 0
}

set slew_buffers 0
dict for {net_name net} $slow_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [string match clknet* $net_name]} {
    puts "eco2: slow net $net_name has no logic driver, left as it is"
    continue
  }
  lassign [pin_place $driver] driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list [get_full_name $pin] {*}[pin_place $pin]]
  }
  set groups [split_loads $loads $eco2_group_span_um $eco2_group_fanout]
  set buffered 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $eco2_group_span_um / 2.0} continue
    # One group far from its driver is a long wire: the buffer goes halfway.
    if {[llength $groups] == 1} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    incr slew_buffers
    incr buffered
    insert_buffer -buffer_cell $eco2_slew_buffer -net $net_name \
      -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
      -buffer_name eco2_slew_ -net_name eco2_slew_net_
  }
  # A driver weaker than the slew buffer still drives the wires to the
  # groups' buffers, so a slew buffer beside it takes them over.
  set driver_master [get_property [get_cells -of_objects $driver] ref_name]
  if {$buffered > 0 && [drive_strength $driver_master] < [drive_strength $eco2_slew_buffer]} {
    incr slew_buffers
    incr buffered
    set current_loads [lmap pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {get_full_name $pin}]
    insert_buffer -buffer_cell $eco2_slew_buffer -net [get_full_name [get_nets -of_objects $driver]] \
      -load_pins $current_loads -location [list $driver_x $driver_y] \
      -buffer_name eco2_slew_ -net_name eco2_slew_net_
  }
  puts "eco2: slow net $net_name ($driver_master), [llength $loads] loads in [llength $groups] groups, $buffered buffered"
}
puts "eco2: $slew_buffers buffers for slew"

# 3. Hold, on the extracted parasitics, after the slew buffers
repair_timing -hold -hold_margin $hold_margin_ps
eco2_report "after the round's repairs, extracted parasitics on the nets left as they were"

# Only new and resized cells move in legalisation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco2: [llength $changed] cells new, moved or resized"

# Wires of every net on a changed cell, and of each reconnected clock net,
# are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [dict keys $moved_nets] {
  set net [db_net $name]
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco2_congestion.rpt

detailed_route -output_drc $build/reports/eco2_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/eco2_antennas.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect
report_design_area

write_db $build/8_eco.odb
write_def $build/8_eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/8_eco.v
