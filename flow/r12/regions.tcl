# Window row regions
# Row 0 of all four contexts lies between the header buffer and the
# engine's first bank, from the engine's edge up, and row 1 runs east from
# the header buffer along the banks' inner side, under the centre band.
# Engine 1 is the mirror image.

proc window_boxes {} {
  global window_region_area window_west_zone window_inner_zone_start centre_band_height row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set band_low [expr {($y0 + $y1 - $centre_band_height) / 2}]

  # Four rows' worth of area each, a whole number of placement rows high
  lassign $window_west_zone west_x0 west_x1
  set west_top [expr {$y0 + 4 * round($window_region_area / ($west_x1 - $west_x0) / $row_height) * $row_height}]
  set inner_top [expr {$y0 + floor(($band_low - $y0) / $row_height) * $row_height}]
  set inner_x1 [expr {$window_inner_zone_start + 4 * $window_region_area / ($inner_top - $west_top)}]

  set boxes {}
  foreach engine {0 1} {
    foreach row {0 1} {
      if {$row == 0} {
        set box [list $west_x0 $y0 $west_x1 $west_top]
      } else {
        set box [list $window_inner_zone_start $west_top $inner_x1 $inner_top]
      }
      if {$engine == 1} {
        lassign $box bx0 by0 bx1 by1
        set box [list $bx0 [expr {$y0 + $y1 - $by1}] $bx1 [expr {$y0 + $y1 - $by0}]]
      }
      dict set boxes "$engine $row" $box
    }
  }
  return $boxes
}

# Flops and clock gates of each region: one row of all four contexts
proc window_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_eng([01])\.u_context\.g_context\[[0-3]\]\.g_row\[([01])\]\.} $name -> engine row]} {
      dict lappend rows "$engine $row" $inst
    }
  }
  if {[dict size $rows] != 4} {
    error "regions: [dict size $rows] window regions found, 4 expected"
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
