# Gate group balancing, in the tree stage
#
# The tree builder balances the clock gates' subtrees against each other
# only coarsely: gate groups came out 50 to 70 ps from the mean, which broke
# hold on shift steps between groups and the port register limit. Each clock
# gate whose flops' mean arrival at SS lies further than the limit from the
# clock's mean takes its clock from the inner tree net whose arrival brings
# it closest, one gate a net, so that no net's load grows by more than one
# gate's clock pin.

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

# Tree nets of clk reached from the port through buffers, with the SS
# arrival at their driver's output and its place
proc tree_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set pending [list [$block findNet clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend pending $next

      # Only nets that feed buffers and clock gates, not leaves or a
      # macro's own clock buffer
      set internal 1
      foreach load [$next getITerms] {
        if {![$load isInputSignal]} continue
        if {![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]] || [string match *_clkbuf [[$load getInst] getName]]} {
          set internal 0
        }
      }
      if {!$internal} continue
      lassign [$output getAvgXY] found x y
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend taps [list $next $x $y $arrival $inst]
    }
  }
  return $taps
}

# Nets below an instance through buffers
proc nets_below {inst} {
  set below {}
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set below $net 1
    foreach iterm [$net getITerms] {
      set next_inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$next_inst getMaster] getName]]} {
        set next [[$next_inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $below
}

# Flops of clk by group head, with their SS arrivals
proc group_arrivals {} {
  global macro_masters
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} continue
    set inst [sta::sta_to_db_inst $cell]
    set head [clock_gate $inst]
    if {$head eq ""} {
      set head regs
    }
    dict lappend groups $head [get_property $pin arrival_max_rise]
  }
  return $groups
}

# Unloaded clock buffers left behind go, repeatedly.
proc remove_idle_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc balance_gate_groups {limit_ps ps_per_um round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [group_arrivals]
  set sum 0.0
  set count 0
  dict for {head arrivals} $groups {
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set taps [tree_taps]
  set moved 0
  set used {}
  dict for {head arrivals} $groups {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    # The ungated registers set most of the mean and stay.
    if {abs($offset) <= $limit_ps || $head eq "regs"} continue
    set inst [$block findInst $head]
    set input [clock_input $inst]
    set input_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set current [get_property $input_pin arrival_max_rise]
    set wanted [expr {$current - $offset}]
    set below [nets_below $inst]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival driver
      if {[dict exists $below $net] || $driver eq $inst || [dict exists $used $net]} continue
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $ps_per_um * $distance - $wanted)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq "" || $best eq [$input getNet] || $best_cost > abs($offset) - $limit_ps / 2} continue
    $input disconnect
    $input connect $best
    dict set used $best 1
    incr moved
    puts [format "balance: round %d, %s %+.1f ps from the mean at SS, clock from %s" $round \
      [$inst getName] $offset [$best getName]]
  }
  puts "balance: round $round, $moved group heads moved, [remove_idle_clock_buffers] idle clock buffers removed"
  return $moved
}
