# SLVT swap on the paths that miss setup at SS, sourced by the ECO stage
#
# Each LVT or RVT logic cell on a failing path takes its SLVT twin, which has
# the same footprint and pins, so the routed wires stay as they are. Flops,
# clock gates and clock buffers keep their flavour, because a faster clock
# or launch would move hold. The swap stops short of the specification's
# quarter of the cells, and the size check measures the share afterwards.
set vt_swap_slack_ps 10
set vt_swap_share_max 0.20
set vt_swap_rounds 4

proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

proc slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

lassign [slvt_count] slvt cells
set slvt_limit [expr {int($vt_swap_share_max * $cells)}]
puts [format "vt swap: %d of %d cells SLVT before, limit %d" $slvt $cells $slvt_limit]

for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set swap {}
  foreach path_end [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $vt_swap_slack_ps -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
      set twin [slvt_twin $master]
      if {$twin ne ""} {
        dict set swap [get_full_name $inst] $twin
      }
    }
  }
  if {[dict size $swap] == 0 || $slvt + [dict size $swap] > $slvt_limit} {
    puts "vt swap: round $round stops with [dict size $swap] candidates, $slvt SLVT cells"
    break
  }
  dict for {name twin} $swap {
    replace_cell [get_cells $name] $twin
  }
  incr slvt [dict size $swap]
  puts "vt swap: round $round, [dict size $swap] cells to SLVT"
  report_worst_slack -max
}
