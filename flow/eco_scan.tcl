# Clock, scan enable and scan chain place of the added registers, sourced
# by flow/eco_patch.tcl once the new cells are placed

# The net at the top of a clock subtree: a clock gate's output or the port
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  dict set clock_roots $start [$net getName]
  return [$net getName]
}
set clock_roots {}

proc centre_distance {a b} {
  lassign [cell_centre $a] ax ay
  lassign [cell_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $eco_register_insts [netlist_name [$inst getName]]]} {
    lappend scan_flops $inst
  }
}

# The nearest flop clocked from a subtree, and its distance
proc nearest_clocked_flop {inst root} {
  global scan_flops
  set nearest NULL
  set nearest_distance 0
  foreach flop $scan_flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    set distance [centre_distance $inst $flop]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "$::eco_name: no flop is clocked from $root for [$inst getName]"
  }
  return [list $nearest $nearest_distance]
}

# Each register's clock pin joins the leaf net of the nearest flop under
# the same clock gate or port, so that it sits at the end of the built
# tree rather than on the gate's output. A register placed further than
# clock_reach_um from that subtree takes a copy of its clock gate instead,
# shared with the others of its gate nearby and fed from the nearest leaf
# net of the gate's own clock. Hung on the port register leaf 160 um away,
# the start registers read 246 ps of clock slew, 80 ps of wire delay and
# hold at -76 ps at FF after routing. Moved next to that leaf instead,
# they drew 28 wires of 150 um across the middle of the block, and
# detailed routing stopped on a pin without access (DRT-1231).
set clock_reach_um 20.0
set register_roots {}
set gate_copies {}
set copy_insts {}
dict for {register_name register} $eco_register_insts {
  set reference [dict get [lindex [lsearch -exact -inline -index 0 $eco_registers $register_name] 2] CLK]
  lassign $reference kind value
  if {$kind eq "driver" && [lindex $value 0] eq "PORT"} {
    set root [[[$block findBTerm [lindex $value 1]] getNet] getName]
  } elseif {$kind eq "driver"} {
    set root [clock_root [[db_iterm [db_inst [lindex $value 0]] [lindex $value 1]] getNet]]
  } else {
    error "$eco_name: $register_name is clocked from a new net, which the ECO cannot build"
  }
  lassign [nearest_clocked_flop $register $root] nearest nearest_distance
  set gate [net_driver [$block findNet $root]]
  if {$nearest_distance <= $clock_reach_um * $dbu || $gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    dict set register_roots $register_name $root
    puts "$eco_name: $register_name/CLK on [[[$nearest findITerm CLK] getNet] getName], as [$nearest getName] [format %.1f [expr {$nearest_distance / double($dbu)}]] um away"
    continue
  }

  set copy NULL
  foreach {gate_name candidate} $gate_copies {
    if {$gate_name eq [$gate getName] && [centre_distance $register $candidate] <= $clock_reach_um * $dbu} {
      set copy $candidate
    }
  }
  if {$copy eq "NULL"} {
    set copy_name ${eco_name}_[cell_base_name [$gate getName]]_copy[expr {[llength $gate_copies] / 2}]
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    $copy setLocation {*}[$register getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm GCLK] connect [odb::dbNet_create $block ${copy_name}_clock]
    lassign [nearest_clocked_flop $copy [clock_root [[$gate findITerm CLK] getNet]]] source source_distance
    [$copy findITerm CLK] connect [[$source findITerm CLK] getNet]
    lappend gate_copies [$gate getName] $copy
    lappend copy_insts $copy
    puts "$eco_name: $copy_name copies [$gate getName], CLK on [[[$source findITerm CLK] getNet] getName]"
  }
  [$register findITerm CLK] connect [[$copy findITerm GCLK] getNet]
  dict set register_roots $register_name [[[$copy findITerm GCLK] getNet] getName]
  puts "$eco_name: $register_name/CLK on [[[$copy findITerm GCLK] getNet] getName], [format %.1f [expr {$nearest_distance / double($dbu)}]] um from its gate's nearest flop"
}

# Each gate copy sits among its registers.
foreach copy $copy_insts {
  set xs {}
  set ys {}
  foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [cell_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set master [$copy getMaster]
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
}

# The copies lie up to 170 um from the driver of their gate's enable, and
# on that one wire their enable pins saw 360 ps of slew at SS. The copies of
# a gate therefore take the enable from one buffer at the copy nearest that
# driver.
set enable_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set enable_buffered {}
foreach {gate_name copy} $gate_copies {
  if {[dict exists $enable_buffered $gate_name]} continue
  set enable [[[$block findInst $gate_name] findITerm ENA] getNet]
  set driver [net_driver $enable]
  if {$driver eq "NULL"} {
    set driver [$block findInst $gate_name]
  }
  set first NULL
  foreach {other candidate} $gate_copies {
    if {$other ne $gate_name} continue
    set distance [centre_distance $driver $candidate]
    if {$first eq "NULL" || $distance < $first_distance} {
      set first $candidate
      set first_distance $distance
    }
  }
  set buffer_name ${eco_name}_[cell_base_name $gate_name]_enable
  set buffer [odb::dbInst_create $block $enable_buffer_master $buffer_name]
  set buffered [odb::dbNet_create $block ${buffer_name}_out]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  foreach {other candidate} $gate_copies {
    if {$other ne $gate_name} continue
    [$candidate findITerm ENA] disconnect
    [$candidate findITerm ENA] connect $buffered
  }
  dict set enable_buffered $gate_name $buffer
  puts "$eco_name: $buffer_name drives the enables of the copies of $gate_name, at [$first getName]"
}

# Scan enable from the nearest buffer of the scan_en tree
set scan_enables {}
foreach net [buffered_copies [[$block findBTerm scan_en] getNet]] {
  if {[net_driver $net] ne "NULL"} {
    lappend scan_enables $net
  }
}
foreach inst [concat [dict values $eco_register_insts] $copy_insts] {
  set nearest NULL
  foreach net $scan_enables {
    set distance [centre_distance $inst [net_driver $net]]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  [$inst findITerm SE] connect $nearest
}

# Scan inputs that a net reaches through buffers and inverters, as on the
# hold-buffered links of a chain
proc scan_loads {net} {
  set loads {}
  foreach copy [signal_copies $net] {
    foreach iterm [[lindex $copy 0] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Chains as the database stitches them, from each scan_in port
set chain_members {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1 || [llength $members] > 2 * $scan_max_length} {
      error "$eco_name: chain $index does not trace as one path after [llength $members] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_members $index $members
}

# Each register follows the nearest flop of its clock domain that does not
# end its chain, in a chain with room for one more. As in the stitching of
# the chains, a flop under the same clock gate comes first, because the
# skew between subtrees reads as a hold miss on a shift step. The register
# takes over that flop's link to the next one, with any hold buffers on it,
# and drives the next scan input itself.
set scan_insertions {}
set hold_pins {}
dict for {register_name register} $eco_register_insts {
  set domain [flop_clock $register]
  set nearest NULL
  foreach same_gate {1 0} {
    dict for {index members} $chain_members {
      if {[llength $members] >= $scan_max_length} continue
      foreach flop [lrange $members 0 end-1] {
        if {[flop_clock $flop] ne $domain} continue
        if {$same_gate && [clock_root [[$flop findITerm CLK] getNet]] ne [dict get $register_roots $register_name]} continue
        set distance [centre_distance $register $flop]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
          set nearest $flop
          set nearest_distance $distance
          set nearest_chain $index
        }
      }
    }
    if {$nearest ne "NULL"} break
  }
  if {$nearest eq "NULL"} {
    error "$eco_name: no chain on $domain has room for $register_name"
  }
  set link [lindex [scan_loads [[$nearest findITerm QN] getNet]] 0]
  [$register findITerm SI] connect [$link getNet]
  $link disconnect
  $link connect [[$register findITerm QN] getNet]
  set members [dict get $chain_members $nearest_chain]
  set position [lsearch -exact $members $nearest]
  dict set chain_members $nearest_chain [linsert $members [expr {$position + 1}] $register]
  lappend scan_insertions [list $nearest_chain [netlist_name [$nearest getName]] $register_name]
  lappend hold_pins [list $register D] [list $register SI] [list [$link getInst] SI]
  puts "$eco_name: $register_name in chain $nearest_chain after [$nearest getName], before [[$link getInst] getName]"
}

set out [open $build/${eco_name}_scan.txt w]
foreach insertion $scan_insertions {
  puts $out [join $insertion " "]
}
close $out

# Hold on each added register's inputs and on the scan input that it
# drives. Most of their drivers hang on other clock subtrees, and the skew
# between subtrees can exceed a flop's clock-to-output at FF. Hold buffers
# go in front of such a pin until both corners clear the flow's margin.
proc worst_hold {pin} {
  set worst ""
  foreach corner {ss ff} {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Hold buffers by the delay that each adds at FF on a short link
set hold_buffer_ff_ps {HB1xp67_ASAP7_75t_L 9 HB2xp67_ASAP7_75t_L 16 HB3xp67_ASAP7_75t_L 26}
set hold_cells 0
foreach hold_pin $hold_pins {
  lassign $hold_pin inst pin_name
  set pin [$inst getName]/$pin_name
  for {set count 0} {$count < 4} {incr count} {
    set slack [worst_hold $pin]
    if {$slack eq "" || $slack >= $hold_margin_ps} break
    set deficit [expr {$hold_margin_ps - $slack}]
    set cell HB4xp67_ASAP7_75t_L
    foreach {size delay} $hold_buffer_ff_ps {
      if {$deficit <= $delay} {
        set cell $size
        break
      }
    }
    lassign [cell_centre $inst] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${eco_name}_hold_ -net_name ${eco_name}_hold_net_
    incr hold_cells
    puts "$eco_name: $pin hold slack [format %.1f $slack] ps, $cell inserted"
  }
}
puts "$eco_name: $hold_cells hold buffers on the added registers"

# Slack of each added register at both corners, with the start database's
# parasitics on every net that was there before
puts "$eco_name: added registers placed, before legalisation"
dict for {register_name register} $eco_register_insts {
  set pin_base [$register getName]
  foreach corner {ss ff} {
    foreach {path_delay check} {max setup min hold} {
      set slacks {}
      foreach {label direction pin} [list D -to $pin_base/D SI -to $pin_base/SI out -from $pin_base/CLK] {
        set paths [find_timing_paths $direction [get_pins $pin] -path_delay $path_delay -corner $corner]
        set slack none
        foreach path $paths {
          set slack [format %.1f [get_property $path slack]]
        }
        lappend slacks "$label $slack"
      }
      puts "$eco_name:   $register_name $corner $check slack (ps): [join $slacks {, }]"
    }
  }
}

foreach copy $copy_insts {
  foreach corner {ss ff} {
    set slacks {}
    foreach path_delay {max min} {
      set slack none
      foreach path [find_timing_paths -to [get_pins [$copy getName]/ENA] -path_delay $path_delay -corner $corner] {
        set slack [format %.1f [get_property $path slack]]
      }
      lappend slacks $slack
    }
    puts "$eco_name:   [$copy getName] $corner ENA slack (ps): setup [lindex $slacks 0], hold [lindex $slacks 1]"
  }
}

# Names for the [frozen] table's except list of sign-off: the added
# registers and gate copies (clock tree changes), the swept gates and both
# names of each renamed register
set frozen_except [dict keys $eco_register_insts]
foreach copy $copy_insts {
  lappend frozen_except [$copy getName]
}
foreach line $swept {
  lappend frozen_except [netlist_name [lindex $line 0]]
}
foreach rename $eco_renames {
  lappend frozen_except {*}$rename
}
puts "$eco_name: frozen except [llength $frozen_except]: [join [lmap name $frozen_except {json_string $name}] {, }]"
