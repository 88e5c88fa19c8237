# Release 1.2 flavour swaps on the routed database, timed on its extraction
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/prs/routing.tcl
source flow/r12/leakage.tcl
set ::clock_tree_built 1
read_design $build/$::env(VT_START).odb
foreach corner {ss ff} {
  read_spef -corner $corner $build/$::env(VT_START).spef
}
budgets_follow_tree

# Settings of this stage
# A flavour swap keeps the footprint, pins and wires, so the extraction read
# here stays the routed database's and this stage times as sign-off does.
# Setup: cells on paths under the target take the next faster flavour (RVT
# to LVT, then LVT to SLVT), flops, clock gates and clock cells excepted.
# Leakage: LVT cells whose outputs keep the slack below take their RVT twin,
# and go back if a path through them falls under the setup target. Slew:
# drivers of nets over the limit take the next faster flavour.
set vt_setup_target_ps 15
set vt_setup_rounds 6
set vt_leakage_slack_ps 100
set vt_hold_margin_ps 5

proc vt_report {label} {
  puts "vt: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The next faster flavour of a logic cell, or ""
proc faster_twin {inst_name} {
  set cell [get_cells $inst_name]
  set master [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|HB)} $master]} {
    return ""
  }
  set dbinst [sta::sta_to_db_inst $cell]
  foreach iterm [$dbinst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  } else {
    return ""
  }
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

# Cells on setup paths under the target, from the worst endpoint up
proc setup_candidates {target_ps} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 4 \
                      -slack_max $target_ps -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] < 0} continue
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $found]
}

vt_report "start"

# Leakage first, so that the setup rounds see its slower cells
set leaky {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
  set twin [rvt_twin $inst]
  if {$twin eq ""} continue
  if {[output_slack $inst] < $vt_leakage_slack_ps} continue
  dict set leaky [$inst getName] $twin
}
dict for {name twin} $leaky {
  replace_cell [get_cells $name] $twin
}
puts "vt: [dict size $leaky] LVT cells with over $vt_leakage_slack_ps ps of slack to RVT"
vt_report "after the leakage swap"

# Setup rounds
set faster 0
for {set round 1} {$round <= $vt_setup_rounds} {incr round} {
  set swap {}
  foreach name [setup_candidates $vt_setup_target_ps] {
    set twin [faster_twin $name]
    if {$twin ne ""} {
      dict set swap $name $twin
    }
  }
  if {[dict size $swap] == 0} break
  dict for {name twin} $swap {
    replace_cell [get_cells $name] $twin
  }
  incr faster [dict size $swap]
  puts "vt: setup round $round, [dict size $swap] cells one flavour faster"
  report_worst_slack -max
}
vt_report "after the setup rounds, $faster swaps"

# Slew: the driver of a net with a pin over the limit takes the next faster
# flavour, which drives its wire harder, two rounds at most
proc slew_drivers {file} {
  report_check_types -max_slew -violators > $file
  set drivers {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $other]] 1
      }
    }
  }
  close $stream
  return [dict keys $drivers]
}
for {set round 1} {$round <= 2} {incr round} {
  set swap {}
  foreach name [slew_drivers $build/reports/vt_slew_$round.rpt] {
    set twin [faster_twin $name]
    if {$twin ne ""} {
      dict set swap $name $twin
    }
  }
  puts "vt: slew round $round, [dict size $swap] drivers one flavour faster"
  if {[dict size $swap] == 0} break
  dict for {name twin} $swap {
    replace_cell [get_cells $name] $twin
  }
}

# Hold at FF after the faster cells
set short 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $vt_hold_margin_ps] {
  incr short
}
puts "vt: $short hold paths under $vt_hold_margin_ps ps"

report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build/reports/vt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $build/reports/vt_hold.rpt

write_db $build/8_vt.odb
write_def $build/8_vt.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/8_vt.v
