# Window row regions
# Row 0 of contexts 0 to 3 stacks from the engine's edge between the header
# buffer and its first bank, row 1 of contexts 0 to 3 runs east from the
# header buffer along the banks' inner side, under the centre band. Engine 1
# is the mirror image. Each region is a whole number of rows high.

proc window_boxes {} {
  global window_region_area window_west_zone window_inner_zone_start centre_band_height row_height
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
        if {$row == 0} {
          set box [list $west_x0 [expr {$y0 + $context * $west_height}] \
                        $west_x1 [expr {$y0 + ($context + 1) * $west_height}]]
        } else {
          set x0 [expr {$window_inner_zone_start + $context * $inner_width}]
          set box [list $x0 $inner_y0 [expr {$x0 + $inner_width}] [expr {$inner_y0 + $inner_height}]]
        }
        if {$engine == 1} {
          lassign $box bx0 by0 bx1 by1
          set box [list $bx0 [expr {$y0 + $y1 - $by1}] $bx1 [expr {$y0 + $y1 - $by0}]]
        }
        dict set boxes "$engine $context $row" $box
      }
    }
  }
  return $boxes
}

# Flops and clock gate of each window row
proc window_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_eng([01])\.u_context\.g_context\[([0-3])\]\.g_row\[([01])\]\.} $name -> engine context row]} {
      dict lappend rows "$engine $context $row" $inst
    }
  }
  if {[dict size $rows] != 16} {
    error "regions: [dict size $rows] window rows found, 16 expected"
  }
  return $rows
}

# Each row's cells go into its box, their layout from global placement
# scaled down to fit, and stay there (FIRM) until released.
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
    set inset [expr {round(1.5 * $dbu)}]
    foreach inst $members x $xs y $ys {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set new_x [expr {$bx0 + $inset + round(double($x - $x_low) / $x_span * ($bx1 - $bx0 - 2 * $inset - $width))}]
      set new_y [expr {$by0 + $inset + round(double($y - $y_low) / $y_span * ($by1 - $by0 - 2 * $inset - $height))}]
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus FIRM
    }
    puts [format "regions: window row %s, %d cells from %.1f x %.1f um into %.2f %.2f %.2f %.2f" $key [llength $members] \
      [expr {$x_span / double($dbu)}] [expr {$y_span / double($dbu)}] {*}[dict get $boxes $key]]
  }
}

# Regions and groups for the legalizer, once global placement is done:
# global placement diverges here with regions in the database (GPL-0305).
proc release_window_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [window_boxes]
  dict for {key members} [window_rows] {
    lassign $key engine context row
    set name "window_e${engine}_c${context}_r${row}"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value [dict get $boxes $key] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
      $inst setPlacementStatus PLACED
    }
  }
}
