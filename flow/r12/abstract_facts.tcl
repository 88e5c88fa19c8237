# Outline, macros and supply wires of a database, for scripts/check_abstract.py
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set out [open $::env(ABSTRACT_TXT) w]

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [list outline die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $out [list outline core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [list macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      puts $out [list wire [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $out
