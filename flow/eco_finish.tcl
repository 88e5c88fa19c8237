# Legalize and route an ECO's changes
# Sourced by an ECO stage once its edits are made, between
# global_route -start_incremental and the database write. The stage sets
# eco_name (for the reports), eco_before (each start instance's place and
# master, from before the edits) and eco_nets (further nets to route
# again, such as those that lost a load).

# Only new and resized cells move in legalisation.
set block [ord::get_db_block]
set eco_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend eco_changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "$eco_name: [llength $eco_changed] cells new, moved or resized"

# Wires of every net on a changed cell, and of each net that the stage
# names, are routed again.
set eco_route {}
foreach inst $eco_changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_route [$net getName] $net
    }
  }
}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set eco_route [$net getName] $net
  }
}
dict for {name net} $eco_route {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$eco_name: [dict size $eco_route] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${eco_name}_congestion.rpt

detailed_route -output_drc $build/reports/${eco_name}_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/${eco_name}_antennas.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect
report_design_area
