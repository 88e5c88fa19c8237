# Release 1.2 placement, second part: port buffers, repair, legal placement
source flow/setup.tcl
source flow/r12/settings.tcl
source flow/r12/regions.tcl
read_design $build/4_1_global.odb
dont_use_cells

# The centre band's partial blockage only steers global placement. The
# legalizer would take it for a hard blockage, so it goes now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin_pct -cap_margin $place_slew_margin_pct \
  -max_wire_length $r12_max_wire_um
detailed_placement

# Setup repair on legal positions
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
optimize_mirroring
global_connect
check_placement -verbose
puts "place: [count_outside_windows] window row cells outside their regions"

# Timing at SS with ideal clocks
estimate_parasitics -placement
report_design_area
report_cell_usage
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $build/reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  -format full_clock_expanded > $build/reports/place_paths.rpt

# Vt flavours
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
  incr cells
}
dict for {flavour count} $flavours {
  puts [format "place: %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db $build/4_place.odb
