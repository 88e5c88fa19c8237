# Functional ECO on the released database
# The patch (scripts/eco_cones.py) names each endpoint whose logic changed
# and the gates of its new cone. We build those gates, hang the endpoints
# on them, remove the gates that then drive nothing, place the new cells
# in the gaps with every start cell locked, and route the nets that were
# touched. Registers that the patch adds are built by flow/eco_registers.tcl
# and get their clock and scan chain place in flow/eco_scan.tcl.
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/prs/routing.tcl
set ::clock_tree_built 1
set eco_name eco1
if {[info exists ::env(ECO_NAME)]} {
  set eco_name $::env(ECO_NAME)
}
set start_odb $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
read_design $start_odb
dont_use_cells
foreach cell $hold_buffers {
  unset_dont_use [get_lib_cells */$cell]
}
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}
budgets_follow_tree
set eco_registers {}
set eco_insertions {}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_before {}
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "$eco_name: [llength $eco_endpoints] endpoints and [llength $eco_gates] gates in the patch"

proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "$::eco_name: no instance $name in the database"
  }
  return $inst
}

proc db_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco_name: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net that a patch reference names: an existing driver's output net,
# or a new net of the patch. An input port is read behind its chain of
# port and hold buffers, as the rest of the logic reads it.
proc patch_net {reference} {
  lassign $reference kind value
  set block [ord::get_db_block]
  if {$kind eq "driver" && [lindex $value 0] eq "PORT"} {
    set port [lindex $value 1]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "$::eco_name: no port $port in the database"
    }
    set net [$bterm getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
      foreach iterm [[lindex $loads 0] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    return $net
  }
  if {$kind eq "driver"} {
    lassign $value inst_name pin
    set net [[db_iterm [db_inst $inst_name] $pin] getNet]
    if {$net eq "NULL"} {
      error "$::eco_name: $inst_name/$pin drives no net"
    }
    return $net
  }
  set name ${::eco_name}_[regsub -all {[^A-Za-z0-9_.]} [string trim $value _] _]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

remove_fillers
global_route -start_incremental

# New gates
set new_insts {}
foreach gate $eco_gates {
  lassign $gate gate_name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$eco_name: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master ${eco_name}_[string trim $gate_name _]]
  foreach {pin reference} $pins {
    [db_iterm $inst $pin] connect [patch_net $reference]
  }
  lappend new_insts $inst
}

# Endpoints move to the new cones, and the nets they leave are swept.
set left_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin reference
  set iterm [db_iterm [db_inst $inst_name] $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  if {$old_net ne "NULL"} {
    lappend left_nets [$old_net getName]
  }
}

# Added registers, and the loads that an inserted register takes over
if {[llength $eco_registers] > 0} {
  source [file dirname [info script]]/eco_registers.tcl
}

# A gate whose output has no load is dead, and so may be the gates that
# fed it. Nets that keep some load are routed again. Nets go by name, since
# one can be queued twice and destroyed in between.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set swept {}
set eco_nets {}
while {[llength $left_nets] > 0} {
  set net [$block findNet [lindex $left_nets 0]]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "NULL"} continue
  if {[net_loads $net] > 0} {
    lappend eco_nets [$net getName]
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      error "$eco_name: [$inst getName] would be swept, but it is a register, macro or clock gate"
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend left_nets [$input_net getName]
      }
    }
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
}
set eco_nets [lsort -unique $eco_nets]
puts "$eco_name: [llength $swept] dead gates swept"
foreach line $swept {
  puts "$eco_name: swept $line"
}

# Each new cell starts at the mean place of the cells that drive its
# inputs and of those that its output drives, where those are start cells
# or new cells already placed. Other loads of a driver are left out, since
# a wide net such as the reset would pull the cell to its middle.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set pass 0} {$pass < 4 && [dict size $placed] < [llength $new_insts]} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour_name eq [$inst getName]} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
        if {[dict exists $eco_before $neighbour_name] || [dict exists $placed $neighbour_name]} {
          lassign [cell_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] < [llength $new_insts]} {
  error "$eco_name: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}

# A new gate that reads a buffered signal, such as the core reset, takes
# the copy whose driver is nearest, rather than loading the root of the
# buffer tree across the die.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

foreach inst $new_insts {
  lassign [cell_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $eco_before [$driver getName]]} continue
    set best $net
    lassign [cell_centre $driver] dx dy
    set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
    foreach copy [lrange [buffered_copies $net] 1 end] {
      lassign [cell_centre [net_driver $copy]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      puts "$eco_name: [$inst getName]/[[$iterm getMTerm] getName] reads [$best getName] in place of [$net getName]"
    }
  }
}

# Timing of the changed endpoints, with the start database's parasitics
# on every net that was there before
proc endpoint_report {label} {
  global eco_name eco_endpoints
  puts "$eco_name: $label"
  foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin
    set pin_name [string map {[ \\[ ] \\]} $inst_name]/$pin
    foreach path_delay {max min} {
      set paths [find_timing_paths -to [get_pins $pin_name] -path_delay $path_delay]
      foreach path $paths {
        puts [format "$eco_name:   %s %s slack %.1f ps" $inst_name/$pin $path_delay [get_property $path slack]]
      }
    }
  }
  report_worst_slack -max
  report_worst_slack -min
}

# Clock, scan enable and chain place of each added register
if {[llength $eco_registers] > 0} {
  source [file dirname [info script]]/eco_scan.tcl
}

endpoint_report "new cones placed, before legalisation"

source flow/eco_finish.tcl

# A register that synthesis now names after another kind of flop takes the
# new name, so that the database's netlist and the patched netlist agree.
# This comes last, because the legalisation above finds start cells by name.
foreach rename $eco_renames {
  lassign $rename old_name new_name
  set inst [db_inst $old_name]
  if {![$inst rename $new_name]} {
    error "$eco_name: $old_name cannot be renamed $new_name"
  }
  puts "$eco_name: renamed $old_name $new_name"
}

set eco_out 9_eco
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}
write_db $build/$eco_out.odb
write_def $build/$eco_out.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/$eco_out.v
