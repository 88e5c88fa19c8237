# Finishing stage: fill, final database, DEF and netlist
source flow/setup.tcl
source flow/prs/routing.tcl
set ::clock_tree_built 1
read_design $build/5_2_route.odb

# Fill
# Plain fill only. The kit's decap cells carry Metal1 shapes beyond their
# rails, which can break spacing to the routed wires once the routing is
# done, while its fill cells have no metal beyond the rails. The placer
# fills each gap with the flavour of its neighbours, so every flavour is
# offered.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Counts
report_design_area
report_cell_usage
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    dict incr counts fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
dict for {kind count} $counts {
  puts [format "finish: %-6s %6d" $kind $count]
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/6_final.v
