# Leakage: LVT cells with setup slack take their RVT twin

# The RVT twin of an LVT logic cell or flop, or "" for cells that keep
# their flavour: clock gates, clock buffers, ties and physical cells.
proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(ICG|TIE|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

# Worst setup slack at the outputs of an instance, in ps
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage_step {label thresholds margin_ps} {
  set block [ord::get_db_block]
  set swapped_all 0
  foreach threshold $thresholds {
    set swapped {}
    foreach inst [$block getInsts] {
      set twin [rvt_twin $inst]
      if {$twin eq ""} continue
      if {[output_slack $inst] < $threshold} continue
      dict set swapped [$inst getName] [list [[$inst getMaster] getName] $twin]
    }
    dict for {name masters} $swapped {
      replace_cell [get_cells $name] [lindex $masters 1]
    }
    # The timer reads stale delays after this many swaps until the
    # parasitics are estimated again (-233 ps found only afterwards).
    estimate_parasitics -placement

    # Cells on paths that fell under the margin go back to LVT, until no
    # such path holds a swapped cell.
    set reverted 0
    for {set pass 0} {$pass < 8} {incr pass} {
      set back 0
      foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 4 \
                          -slack_max $margin_ps -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $swapped $name] && [get_property [get_cells $name] ref_name] eq [lindex [dict get $swapped $name] 1]} {
            replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
            incr back
          }
        }
      }
      incr reverted $back
      if {$back == 0} break
      estimate_parasitics -placement
    }
    incr swapped_all [expr {[dict size $swapped] - $reverted}]
    puts [format "%s: slack over %s ps, %d cells to RVT, %d back to LVT" $label $threshold [dict size $swapped] $reverted]
    report_worst_slack -max
  }
  puts "$label: $swapped_all cells to RVT"
}
