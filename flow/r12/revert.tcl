# Setup: RVT cells on paths under a margin go back to LVT

# RVT logic cells and flops on paths under the margin go back to LVT, on
# whatever parasitics are current, until no such path holds one.
proc leakage_revert {label margin_ps parasitics} {
  set reverted 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set back {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 4 \
                        -slack_max $margin_ps -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $back $name]} continue
        if {![regexp {^(.*)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} continue
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
        if {[llength $twin] == 0} continue
        dict set back $name [get_name [lindex $twin 0]]
      }
    }
    if {[dict size $back] == 0} break
    dict for {name master} $back {
      replace_cell [get_cells $name] $master
    }
    incr reverted [dict size $back]
    # The placement estimate clears the estimator's record of swapped cells,
    # which a routing estimate keeps (EST-0104 in the next repair otherwise).
    estimate_parasitics -placement
    estimate_parasitics $parasitics
    puts [format "%s: pass %d, %d cells on paths under %s ps back to LVT" $label $pass [dict size $back] $margin_ps]
    report_worst_slack -max
  }
  puts "$label: $reverted cells back to LVT"
}
