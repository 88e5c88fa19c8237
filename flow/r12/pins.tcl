# Pin shapes of the released database, one a line
read_db $::env(PINS_DB)
set out [open $::env(PINS_TXT) w]
puts $out "# Written by flow/r12/pins.tcl from release 1.1's database (make r12-pins), do not edit"
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    }
  }
}
close $out
