# Window row regions
# Row 0 of contexts 0 to 3 stacks from the engine's edge between the header
# buffer and its first bank, row 1 of contexts 0 to 3 runs east from the
# header buffer along the banks' inner side, under the centre band. Engine 1
# is the mirror image. Each region is a whole number of rows high.

proc window_boxes {} {
  global window_region_area window_west_zone window_inner_zone_start centre_band_height row_height window_grouping
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set band_low [expr {($y0 + $y1 - $centre_band_height) / 2}]

  lassign $window_west_zone west_x0 west_x1
  set west_height [expr {round($window_region_area / ($west_x1 - $west_x0) / $row_height) * $row_height}]
  set inner_y0 [expr {$y0 + 4 * $west_height}]
  set inner_height [expr {floor(($band_low - $inner_y0) / $row_height) * $row_height}]
  set inner_width [expr {$window_region_area / $inner_height}]

  set boxes {}
  foreach engine {0 1} {
    foreach context {0 1 2 3} {
      foreach row {0 1} {
        if {$window_grouping eq "rows"} {
          set key "$engine $row"
          set first 0
          set count 4
        } else {
          set key "$engine $context $row"
          set first $context
          set count 1
        }
        if {$row == 0} {
          set box [list $west_x0 [expr {$y0 + $first * $west_height}] \
                        $west_x1 [expr {$y0 + ($first + $count) * $west_height}]]
        } else {
          set x0 [expr {$window_inner_zone_start + $first * $inner_width}]
          set box [list $x0 $inner_y0 [expr {$x0 + $count * $inner_width}] [expr {$inner_y0 + $inner_height}]]
        }
        if {$engine == 1} {
          lassign $box bx0 by0 bx1 by1
          set box [list $bx0 [expr {$y0 + $y1 - $by1}] $bx1 [expr {$y0 + $y1 - $by0}]]
        }
        dict set boxes $key $box
      }
    }
  }
  return $boxes
}

# Flops and clock gates of each region: one window row, or with the
# "rows" grouping the same row of all four contexts
proc window_rows {} {
  global window_grouping
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_eng([01])\.u_context\.g_context\[([0-3])\]\.g_row\[([01])\]\.} $name -> engine context row]} {
      if {$window_grouping eq "rows"} {
        dict lappend rows "$engine $row" $inst
      } else {
        dict lappend rows "$engine $context $row" $inst
      }
    }
  }
  set expected [expr {$window_grouping eq "rows" ? 4 : 16}]
  if {[dict size $rows] != $expected} {
    error "regions: [dict size $rows] window regions found, $expected expected"
  }
  return $rows
}

# Each row's cells go into its box, their layout from global placement
# scaled down to fit. The legalizer then spreads them inside it.
proc place_window_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [window_boxes]
  dict for {key members} [window_rows] {
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    lassign [lmap value [dict get $boxes $key] {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
    foreach inst $members x $xs y $ys {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set new_x [expr {$bx0 + round(double($x - $x_low) / $x_span * ($bx1 - $bx0 - $width))}]
      set new_y [expr {$by0 + round(double($y - $y_low) / $y_span * ($by1 - $by0 - $height))}]
      $inst setLocation $new_x $new_y
    }
    puts [format "regions: window row %s, %d cells from %.1f x %.1f um into %.2f %.2f %.2f %.2f" $key [llength $members] \
      [expr {$x_span / double($dbu)}] [expr {$y_span / double($dbu)}] {*}[dict get $boxes $key]]
  }
}

# Regions and groups for the legalizer. Global placement diverges here with
# regions in the database (GPL-0305), so they exist only outside it.
proc create_window_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [window_boxes]
  dict for {key members} [window_rows] {
    set name "window_[join $key _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value [dict get $boxes $key] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}

proc destroy_window_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match window_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
}

proc hold_window_rows {status} {
  dict for {key members} [window_rows] {
    foreach inst $members {
      $inst setPlacementStatus $status
    }
  }
}

# Row cells outside their region's box
proc count_outside_windows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [window_boxes]
  set outside 0
  dict for {key members} [window_rows] {
    lassign [lmap value [dict get $boxes $key] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach inst $members {
      set box [$inst getBBox]
      if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        incr outside
      }
    }
  }
  return $outside
}

# Legal places for each row's cells inside its box, spread evenly over the
# box's rows in the order of their scaled layout, clear of taps. The
# legalizer with regions took over ten minutes on the whole design here.
proc spread_window_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set boxes [window_boxes]

  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set row_x [[$block getCoreArea] xMin]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      set box [$inst getBBox]
      dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  dict for {key members} [window_rows] {
    lassign [lmap value [dict get $boxes $key] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set row_count [expr {($y1 - $y0) / round(0.27 * $dbu)}]
    set row_height [expr {round(0.27 * $dbu)}]
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 [lmap inst $members {
      list $inst {*}[$inst getLocation]}]]]
    set per_row [expr {int(ceil(double([llength $ordered]) / $row_count))}]
    for {set index 0} {$index < $row_count} {incr index} {
      set y [expr {$y0 + $index * $row_height}]
      if {![dict exists $rows $y]} {
        error "regions: no row at [expr {$y / double($dbu)}] um"
      }
      set orient [dict get $rows $y]
      set cells [lsort -integer -index 1 [lrange $ordered [expr {$index * $per_row}] [expr {($index + 1) * $per_row - 1}]]]
      if {[llength $cells] == 0} continue
      set blocked [lsort -integer -index 0 [expr {[dict exists $obstacles $y] ? [dict get $obstacles $y] : {}}]]
      set pitch [expr {($x1 - $x0) / [llength $cells]}]
      set x $x0
      set slot 0
      foreach entry $cells {
        set inst [lindex $entry 0]
        set width [[$inst getMaster] getWidth]
        set want [expr {max($x, $x0 + $slot * $pitch)}]
        set want [expr {$row_x + (($want - $row_x + $site - 1) / $site) * $site}]
        foreach span $blocked {
          lassign $span bx0 bx1
          if {$want < $bx1 && $want + $width > $bx0} {
            set want [expr {$row_x + (($bx1 - $row_x + $site - 1) / $site) * $site}]
          }
        }
        if {$want + $width > $x1} {
          error "regions: window row $key does not fit its row at [expr {$y / double($dbu)}] um"
        }
        $inst setOrient $orient
        $inst setLocation $want $y
        set x [expr {$want + $width}]
        incr slot
      }
    }
  }
}
