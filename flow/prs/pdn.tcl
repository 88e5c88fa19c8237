# Pothosa-PRS power grid, sourced by the pdn stage

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. M5 to M7 are uniform over the core, so the centre band
# and the compare channels get no straps beyond this pitch. M8 and M9 are
# over 90% metal: 0.48 um straps with 0.04 um gaps, VDD and VSS in turn, so
# every 16 um bump covers about fifteen straps of its own rail. Wider straps
# would need 0.5 to 1 um gaps by the layers' spacing tables.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 stops at the core's edge: the north edge's pins are on M5, and straps
# run out to the die's edge shorted 20 of them in the first routing.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.08 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.26 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.26 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS check, so the cuts are spread out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros join on the core's M5 straps over their M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump landing areas: a row on the core's horizontal centre line and columns
# symmetric about the vertical one, 50 um apart, VDD and VSS alternating as
# a checkerboard. Each supply pin is the set of M9 straps of its rail inside
# a landing area, so nothing else can feed the grid.
proc bump_sites {} {
  global bump_pitch bump_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set half [expr {$bump_size / 2}]
  set sites {}
  set reach [expr {int(ceil(max($x1 - $x0, $y1 - $y0) / $bump_pitch)) + 1}]
  for {set row [expr {-$reach}]} {$row <= $reach} {incr row} {
    set y [expr {$centre_y + $row * $bump_pitch}]
    if {$y - $half < $y0 || $y + $half > $y1} continue
    for {set column [expr {-$reach}]} {$column <= $reach} {incr column} {
      set x [expr {$centre_x + ($column + 0.5) * $bump_pitch}]
      if {$x - $half < $x0 || $x + $half > $x1} continue
      set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net $x $y]
    }
  }
  return $sites
}

proc add_bump_pins {} {
  global bump_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m9 [[ord::get_db_tech] findLayer M9]
  set half [expr {round($bump_size / 2 * $dbu)}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set count 0
  foreach site [bump_sites] {
    lassign $site net_name x y
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    set boxes 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        if {[$box xMin] < $cx - $half || [$box xMax] > $cx + $half} continue
        odb::dbBox_create $bpin $m9 [$box xMin] [expr {$cy - $half}] [$box xMax] [expr {$cy + $half}]
        incr boxes
      }
    }
    if {$boxes == 0} {
      error "pdn: no $net_name strap on M9 under the bump at $x $y"
    }
    $bpin setPlacementStatus FIRM
    puts [format "pdn: bump %-3s at %7.2f %7.2f, %d straps" $net_name $x $y $boxes]
    incr count
  }
  puts "pdn: $count bump landing areas"
}
add_bump_pins
