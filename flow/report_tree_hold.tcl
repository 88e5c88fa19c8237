# Hold at FF on the built tree (5_0_tree.odb), split by endpoint kind and by
# clock-gate group, with each group's clock arrival. Run by hand:
#   BUILD_DIR=build/prs openroad -no_init -exit flow/report_tree_hold.tcl
source flow/setup.tcl
set ::clock_tree_built 1
read_design $build/5_0_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
# clock group of a sink: the ICG above it, or root
proc group_of {iterm} {
  set net [$iterm getNet]
  for {set d 0} {$d < 20} {incr d} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return [$net getName] }
    set m [[$drv getMaster] getName]
    if {[string match ICG* $m]} { return [$drv getName] }
    set net [[$drv findITerm A] getNet]
  }
  return "?"
}
set cats {}
set grp_arr {}
set si_pairs 0; set si_cross 0; set si_cross_viol 0; set si_same_viol 0
set viol_total 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match SDFH* $m]} continue
  set n [$inst getName]
  set ck [$inst findITerm CLK]
  set g [group_of $ck]
  set a [get_property [get_pins $n/CLK] arrival_min_rise]
  set s [get_property [get_pins $n/CLK] arrival_max_rise]
  dict lappend grp_arr $g [list $a $s]
  foreach p {D SI} {
    set sl [get_property [get_pins $n/$p] slack_min]
    if {$sl eq "" || $sl eq "INF"} continue
    if {$sl < 10} { dict incr cats "$p viol"; incr viol_total } else { dict incr cats "$p ok" }
    if {$p eq "SI" && $sl < 10} {
      # launch flop
      set net [[$inst findITerm SI] getNet]
      set drv ""
      foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
      if {$drv ne "" && [string match SDFH* [[$drv getMaster] getName]]} {
        if {[group_of [$drv findITerm CLK]] eq $g} { incr si_same_viol } else { incr si_cross_viol }
      }
    }
  }
}
puts "cats: $cats"
puts "SI viol same group $si_same_viol cross group $si_cross_viol"
set rows {}
dict for {g l} $grp_arr {
  set n [llength $l]; set mn 1e9; set mx -1e9; set sum 0
  foreach x $l { set a [lindex $x 0]; set sum [expr {$sum+$a}]; if {$a<$mn} {set mn $a}; if {$a>$mx} {set mx $a} }
  lappend rows [list $g $n [format %.1f [expr {$sum/$n}]] [format %.1f $mn] [format %.1f $mx]]
}
foreach r [lsort -real -index 2 $rows] { puts "grp [join $r { }]" }
# other endpoints
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    foreach it [$inst getITerms] {
      if {![$it isInputSignal]} continue
      set pn "[$inst getName]/[[$it getMTerm] getName]"
      set sl [get_property [get_pins $pn] slack_min]
      if {$sl ne "" && $sl ne "INF" && $sl < 10} { dict incr cats "[[$inst getMaster] getName] viol" }
    }
  }
}
puts "cats2: $cats"
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded
