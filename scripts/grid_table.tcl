# Power grid tables of a database, as reStructuredText: straps, via arrays, bumps
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc list_table {title header rows} {
  set text "$title\n\n.. list-table::\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  return "$text\n"
}

# Most frequent step between sorted positions
proc common_step {positions} {
  set steps {}
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    dict incr steps [expr {$b - $a}]
  }
  if {![dict size $steps]} {
    return 0
  }
  set pairs {}
  dict for {step count} $steps {
    lappend pairs [list $step $count]
  }
  return [lindex [lsort -integer -index 1 -decreasing [lsort -integer -index 0 $pairs]] 0 0]
}

# straps and vias of both rails
set straps {}
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          error "grid_table: a $net_name via without generated parameters"
        }
        set params [$via getViaParams]
        set key [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName] \
          [$params getNumCutRows] [$params getNumCutCols] [$params getXCutSize] [$params getYCutSize] \
          [$params getXCutSpacing] [$params getYCutSpacing]]
        dict update vias $key entry {
          dict incr entry $net_name
        }
        continue
      }
      set shape [$box getWireShapeType]
      if {$shape ni {STRIPE FOLLOWPIN}} continue
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set length [expr {[$box yMax] - [$box yMin]}]
      if {$width <= $length} {
        set direction vertical
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set span [list [$box yMin] [$box yMax]]
      } else {
        set direction horizontal
        lassign [list $length $width] width length
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set span [list [$box xMin] [$box xMax]]
      }
      set key [list $layer $net_name $direction $width]
      dict lappend straps $key $centre
      dict lappend spans $key {*}$span
    }
  }
}

# Straps: the pitch is between straps of one net, the offset is the first
# centre from the die's lower left corner.
set rows {}
foreach key [lsort -dictionary -index 0 [lsort -index 1 [dict keys $straps]]] {
  lassign $key layer net_name direction width
  set positions [lsort -integer -unique [dict get $straps $key]]
  set reach [lsort -integer [dict get $spans $key]]
  set origin [expr {$direction eq "vertical" ? [$die xMin] : [$die yMin]}]
  set low [expr {$direction eq "vertical" ? [$die yMin] : [$die xMin]}]
  set high [expr {$direction eq "vertical" ? [$die yMax] : [$die xMax]}]
  set ends [expr {[lindex $reach 0] <= $low && [lindex $reach end] >= $high ? "die" : "core"}]
  lappend rows [list $layer $net_name $direction [um $width] [um [common_step $positions]] \
    [um [expr {[lindex $positions 0] - $origin}]] [llength $positions] $ends]
}
set text [list_table "Straps" {layer net direction "width (um)" "pitch (um)" "offset (um)" straps "runs to"} $rows]

# Via arrays of one kind differ only in length along the rails, so they
# share a row with the range of their cut counts.
set kinds {}
foreach key [dict keys $vias] {
  lassign $key bottom top cut_rows cut_columns cut_x cut_y space_x space_y
  set kind [list $bottom $top $cut_x $cut_y $space_x $space_y]
  dict lappend kinds $kind [list [expr {$cut_rows * $cut_columns}] "$cut_rows x $cut_columns" [dict get $vias $key]]
}
set rows {}
foreach kind [lsort -dictionary [dict keys $kinds]] {
  lassign $kind bottom top cut_x cut_y space_x space_y
  set arrays [lsort -integer -index 0 [dict get $kinds $kind]]
  set cuts [lindex $arrays 0 1]
  if {[llength $arrays] > 1} {
    append cuts " to " [lindex $arrays end 1]
  }
  set total {VDD 0 VSS 0}
  foreach array $arrays {
    dict for {net_name count} [lindex $array 2] {
      dict incr total $net_name $count
    }
  }
  lappend rows [list "$bottom to $top" $cuts "[um $cut_x] x [um $cut_y]" \
    "[um [expr {$cut_x + $space_x}]] x [um [expr {$cut_y + $space_y}]]" \
    [dict get $total VDD] [dict get $total VSS]]
}
append text [list_table "Via arrays" {layers "cuts (rows x columns)" "cut (um)" "cut pitch (um)" "VDD arrays" "VSS arrays"} $rows]

# Bumps: the extent of each landing area's pin shapes from the die's lower
# left corner
set rows {}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set box [$bpin getBBox]
    set layers {}
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
    lappend rows [list [$box yMin] [$box xMin] $net_name \
      "[um [expr {[$box xMin] - [$die xMin]}]] to [um [expr {[$box xMax] - [$die xMin]}]]" \
      "[um [expr {[$box yMin] - [$die yMin]}]] to [um [expr {[$box yMax] - [$die yMin]}]]" \
      [join [lsort -unique $layers] ", "] [llength [$bpin getBoxes]]]
  }
}
set rows [lmap row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {lrange $row 2 end}]
append text [list_table "Bumps" {net "x (um)" "y (um)" layer straps} $rows]

set stream [open $::env(GRID_RST) w]
puts -nonewline $stream $text
close $stream
