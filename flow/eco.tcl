# ECO stage on the finished database
source flow/setup.tcl
source flow/prs/clocks.tcl
source flow/prs/routing.tcl
set ::clock_tree_built 1
read_design $build/6_final.odb
dont_use_cells
foreach cell $hold_buffers {
  unset_dont_use [get_lib_cells */$cell]
}

# Extracted parasitics of the finished database, from its own session
# because extraction drops the router's patches from the database
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
budgets_follow_tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [join $tree_route_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Places before the repair, to find what it changes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental

# Clock slew
# repair_design leaves clock nets alone, so the driver of each clock net with
# a slow sink is sized up here.
size_clock_drivers $eco_sink_slew_ps eco

source flow/vt_swap.tcl

repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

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
puts "eco: [llength $changed] cells new, moved or resized"

# Wires of every net on a changed cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

detailed_route -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

# Fill again, plain fill only as in the finishing stage
filler_placement $fill_cells
check_placement -verbose
global_connect
report_design_area

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/7_eco.v
