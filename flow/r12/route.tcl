# Release 1.2 routing stage
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/prs/routing.tcl
source flow/r12/routing.tcl
source flow/r12/settings.tcl
source flow/r12/revert.tcl
set ::clock_tree_built 1
read_design $build/5_1_cts.odb
dont_use_cells
foreach cell $hold_buffers {
  unset_dont_use [get_lib_cells */$cell]
}

# Layers
# M8 and M9 carry only power, so signals stop at M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [join $tree_route_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
pin_access
global_route -congestion_report_file $build/reports/route_congestion.rpt \
  -congestion_iterations 100
estimate_parasitics -global_routing
budgets_follow_tree
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  > $build/reports/route_global_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  > $build/reports/route_global_hold.rpt

# Repair on global route parasitics
leakage_revert route $route_revert_margin_ps -global_routing
set_max_fanout $route_max_fanout [current_design]
repair_design -slew_margin $route_slew_margin_pct -max_wire_length $r12_max_wire_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $r12_hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_timing.rpt

# Slew and capacitance again, on the wires that the timing repair's cells
# and their legalisation have rerouted
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin_pct -max_wire_length $r12_max_wire_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_final.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area

# Antennas
# The kit's technology LEF has no antenna rules, so this is expected to
# find nothing. It runs so that a rule added later is not missed.
repair_antennas -iterations 5
check_antennas

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db $build/5_2_route.odb
write_def $build/5_2_route.def

# Timing on extracted parasitics, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_route.spef
}
budgets_follow_tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build/reports/route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $build/reports/route_hold.rpt
