# Registers that an ECO patch adds, sourced by flow/eco_patch.tcl
source flow/scan.tcl

# Scan twins under the names of the patched netlist, which sign-off's
# equivalence check matches. The clock pin is connected once the cell is
# placed, in flow/eco_scan.tcl.
set eco_register_insts {}
foreach register $eco_registers {
  lassign $register register_name master_name pins
  if {![regexp {^(DFF[A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind flavour]
      || ![dict exists $scan_flop_map $kind]} {
    error "$eco_name: $register_name is a $master_name, which has no scan twin"
  }
  set master [[ord::get_db] findMaster "[dict get $scan_flop_map $kind]_$flavour"]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $register_name]]
  if {$inst eq "NULL"} {
    error "$eco_name: $register_name cannot be created, the name is taken"
  }
  foreach {pin reference} $pins {
    if {$pin ne "CLK"} {
      [db_iterm $inst $pin] connect [patch_net $reference]
    }
  }
  lappend new_insts $inst
  dict set eco_register_insts $register_name $inst
}

# Nets that carry a signal through buffers and inverters, each with its
# polarity against the first
proc signal_copies {net} {
  set copies [list [list $net 0]]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    lassign [lindex $copies $i] current polarity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [list [$output getNet] [expr {$polarity ^ [string match *INV $kind]}]]
        }
      }
    }
  }
  return $copies
}

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

# Gates of a register's own D cone, by name
proc input_cone {iterm} {
  set cone {}
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone [$inst getName]] || [is_storage $inst]} continue
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}

# Register, macro and clock gate pins and ports behind a gate
proc output_sinks {inst} {
  set sinks {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach output [$current getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[is_storage $load]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      }
    }
  }
  return $sinks
}

proc cell_base_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# An inserted register takes every functional load of the old register's
# output and of its buffered and inverted copies. Scan inputs stay, and so
# does the old register's own D cone (the hold mux of an enable), which
# must feed nothing else. The polarity from the patch says whether the new
# output carries the old output's value (same) or its complement.
foreach insertion $eco_insertions {
  lassign $insertion register_name old_name pin polarity
  set register [dict get $eco_register_insts $register_name]
  set old [db_inst $old_name]
  set old_output [[db_iterm $old $pin] getNet]
  set output_polarity [expr {$polarity eq "same" ? 0 : 1}]
  set own_cone [input_cone [db_iterm $old D]]
  set copies [signal_copies $old_output]

  set moves {}
  foreach copy $copies {
    lassign $copy net copy_polarity
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        error "$eco_name: $old_name drives the port [$bterm getName], which an insertion cannot move"
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getName] eq [$old getName]} continue
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} continue
      if {[dict exists $own_cone [$inst getName]]} {
        foreach sink [output_sinks $inst] {
          if {$sink ne "[$old getName]/D"} {
            error "$eco_name: [$inst getName] feeds both $old_name/D and $sink"
          }
        }
        continue
      }
      lappend moves [list $iterm $copy_polarity]
    }
  }
  if {[llength $moves] == 0} {
    error "$eco_name: $old_name has no load for $register_name to take over"
  }

  set base [cell_base_name $register_name]
  set register_output [[db_iterm $register QN] getNet]
  set inverted_output NULL
  foreach move $moves {
    lassign $move iterm copy_polarity
    lappend left_nets [[$iterm getNet] getName]
    $iterm disconnect
    if {$copy_polarity == $output_polarity} {
      $iterm connect $register_output
      continue
    }
    if {$inverted_output eq "NULL"} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] ${eco_name}_${base}_output_inverter]
      set inverted_output [odb::dbNet_create $block ${eco_name}_${base}_output]
      [$inverter findITerm A] connect $register_output
      [$inverter findITerm Y] connect $inverted_output
      lappend new_insts $inverter
    }
    $iterm connect $inverted_output
  }

  # D takes the copy of the opposite polarity to the new output, from an
  # inverter of our own where the database has none.
  set data NULL
  foreach copy $copies {
    lassign $copy net copy_polarity
    if {$copy_polarity != $output_polarity} {
      set data $net
      break
    }
  }
  if {$data eq "NULL"} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] ${eco_name}_${base}_data_inverter]
    set data [odb::dbNet_create $block ${eco_name}_${base}_data]
    [$inverter findITerm A] connect $old_output
    [$inverter findITerm Y] connect $data
    lappend new_insts $inverter
  }
  [db_iterm $register D] connect $data
  puts "$eco_name: $register_name inserted on $old_name/$pin ($polarity), D on [$data getName], [llength $moves] loads moved"
}
