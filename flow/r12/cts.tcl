# Release 1.2 clock tree stage, second part: repair at SS and FF on the built tree
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/r12/settings.tcl
source flow/scan.tcl
source flow/r12/tree_checks.tcl
source flow/r12/leakage.tcl
set ::clock_tree_built 1
read_design $build/5_0_tree.odb
dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
budgets_follow_tree
set block [ord::get_db_block]

proc mean_arrival {clock property} {
  set sum 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks [list $inst]
  }
}

proc report_macro_leads {when} {
  global macro_clocks
  set flop_late [mean_arrival clk arrival_max_rise]
  set flop_early [mean_arrival clk arrival_min_rise]
  foreach entry $macro_clocks {
    set pin [get_pins [[lindex $entry 0] getName]/clk]
    puts [format "cts: %-34s clock lead %6.1f ps at SS, %6.1f ps at FF, %s" [[lindex $entry 0] getName] \
      [expr {$flop_late - [get_property $pin arrival_max_rise]}] \
      [expr {$flop_early - [get_property $pin arrival_min_rise]}] $when]
  }
}

# Repair at SS and FF
repair_design -max_wire_length $r12_max_wire_um
repair_timing -setup -setup_margin $setup_margin_ps
leakage_step leakage [list 200 150 $leakage_slack_ps] $leakage_setup_margin_ps
repair_timing -setup -setup_margin $setup_margin_ps
foreach cell $hold_buffers {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $r12_hold_margin_ps
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage
foreach clock $clock_ports {
  puts [format "cts: %s mean register arrival %.1f ps at SS, %.1f ps at FF" $clock \
    [mean_arrival $clock arrival_max_rise] [mean_arrival $clock arrival_min_rise]]
}
report_tree_arrivals cts $r12_port_skew_limit_ps
report_clock_skew
report_clock_latency
report_macro_leads "after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $build/reports/cts_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $build/reports/cts_paths.rpt

write_db $build/5_1_cts.odb
