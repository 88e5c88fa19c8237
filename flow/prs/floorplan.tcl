# Pothosa-PRS macro, pin and blockage placement, sourced by the floorplan stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The one instance of a master whose hierarchical name matches, written with
# '.' or '/' separators, escaped or not.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {} / .} [$inst getName]]
    if {[regexp "^$pattern\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Centre of the macro's first signal pin shape on M4, in the master's frame.
proc pin_centre_y {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "floorplan: [$master getName] has no M4 signal pin"
}

# Place a macro with its lower left corner near (x, y) um. x goes to the site
# grid, y to the row grid, and y moves further by whole rows until the pins
# sit on M4 tracks, upwards from a south edge and downwards from a north one.
proc place_block {inst x y orient edge} {
  global dbu site_width row_height core_y0 core_y1
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pin_y [pin_centre_y $master]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set track_pitch [expr {[lindex $track 1] - [lindex $track 0]}]
  set track_offset [expr {[lindex $track 0] % $track_pitch}]
  set row [expr {round($row_height * $dbu)}]
  set step [expr {$edge eq "north" ? -1 : 1}]
  set row_y [expr {($edge eq "north" ? int(floor(($y - $core_y0) / $row_height)) : int(ceil(($y - $core_y0) / $row_height)))}]
  for {set tries 0} {$tries < 32} {incr tries} {
    set origin_y [expr {round($core_y0 * $dbu) + $row_y * $row}]
    if {($origin_y + $pin_y - $track_offset) % $track_pitch == 0} break
    incr row_y $step
  }
  if {$tries == 32} {
    error "floorplan: no row puts [$inst getName] on the M4 tracks"
  }
  set origin_x [expr {round(round($x / $site_width) * $site_width * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-6s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram7_64x256] header_width header_height
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram7_64x28] action_width action_height

# Engine 0 runs along the south edge and engine 1 is its mirror image along
# the north edge, each with its macros flush with the core edge.
# Header buffers sit in the west corners with their pins facing east. Each
# pair of way banks faces across its compare channel, the west bank mirrored.
# Action tables sit at the east edge on either side of the centre band, pins
# facing west. There each is about as far from a VSS bump as from a VDD
# bump, where the corners would leave it far from its nearest VSS bump.
set band_low [expr {($core_y0 + $core_y1 - $centre_band_height) / 2}]
set band_high [expr {($core_y0 + $core_y1 + $centre_band_height) / 2}]
set pair_centres [list [expr {$core_x0 + 0.38 * ($core_x1 - $core_x0)}] \
                       [expr {$core_x0 + 0.72 * ($core_x1 - $core_x0)}]]
foreach engine {0 1} {
  if {$engine == 0} {
    set edge south
    set header_y $core_y0
    set bank_y $core_y0
    set action_y [expr {$band_low - $action_height}]
    set action_edge north
  } else {
    set edge north
    set header_y [expr {$core_y1 - $header_height}]
    set bank_y [expr {$core_y1 - $bank_height}]
    set action_y $band_high
    set action_edge south
  }
  set mirrored [expr {$engine == 0 ? "MY" : "R180"}]
  set upright [expr {$engine == 0 ? "R0" : "MX"}]

  set header [find_macro fakeram7_64x256 "u_eng$engine\\.u_hdrbuf\\.u_sram\\.u_macro"]
  place_block $header $core_x0 $header_y $mirrored $edge

  foreach pair {0 1} centre $pair_centres {
    set west [find_macro fakeram_256x64 "u_eng$engine\\.u_bank[expr {2 * $pair}]\\.u_sram\\.u_macro"]
    set east [find_macro fakeram_256x64 "u_eng$engine\\.u_bank[expr {2 * $pair + 1}]\\.u_sram\\.u_macro"]
    set west_x [expr {$centre - $compare_channel / 2 - $bank_width}]
    set east_x [expr {$centre + $compare_channel / 2}]
    place_block $west $west_x $bank_y $mirrored $edge
    place_block $east $east_x $bank_y $upright $edge
  }

  set action [find_macro fakeram7_64x28 "u_eng$engine\\.u_action\\.u_sram\\.u_macro"]
  set action_x [expr {floor(($core_x1 - $action_width) / $site_width) * $site_width}]
  place_block $action $action_x $action_y $upright $action_edge
}

# Edge stretches free of macros, in um along the edge
proc macro_span {pattern axis} {
  global dbu
  set low 1e9
  set high -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $pattern [string map {\\ {} / .} [$inst getName]]]} continue
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [$box xMin] / double($dbu))}]
      set high [expr {max($high, [$box xMax] / double($dbu))}]
    } else {
      set low [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
  }
  return [list $low $high]
}

proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bus_ports {bus} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string first "$bus\[" [$bterm getName]] == 0} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set pin_gap [expr {2 * $macro_halo}]
lassign [macro_span {^u_eng0\.u_hdrbuf\.} y] - south_header_top
lassign [macro_span {^u_eng1\.u_hdrbuf\.} y] north_header_bottom -
lassign [macro_span {^u_eng1\.u_hdrbuf\.} x] - north_header_east
lassign [macro_span {^u_eng1\.u_bank} x] north_banks_west north_banks_east
lassign [macro_span {^u_eng0\.u_action\.} y] south_action_bottom -
lassign [macro_span {^u_eng1\.u_action\.} y] - north_action_top

# Ingress with clk and rst_n on the west edge between the header buffers
set west_region [format "left:%.3f-%.3f" [expr {$south_header_top + $pin_gap}] [expr {$north_header_bottom - $pin_gap}]]
set_io_pin_constraint -region $west_region -pin_names [ports_named {clk rst_n in_*}]
foreach bus {in_data in_count in_seq} {
  set_io_pin_constraint -group -order -pin_names [bus_ports $bus]
}

# Field streams and credits on the east edge, each engine's streams beside
# its own half, south and north of its action table
proc engine_streams {engine} {
  set names {}
  foreach name [ports_named {fld_*}] {
    regexp {\[([0-9]+)\]} $name -> bit
    set width [llength [bus_ports [lindex [split $name {[}] 0]]]
    if {$bit * 2 / $width == $engine} {
      lappend names $name
    }
  }
  return $names
}
set south_region [format "right:%.3f-%.3f" [expr {$core_y0 + $pin_gap}] [expr {$south_action_bottom - $pin_gap}]]
set north_region [format "right:%.3f-%.3f" [expr {$north_action_top + $pin_gap}] [expr {$core_y1 - $pin_gap}]]
set_io_pin_constraint -region $south_region -pin_names [engine_streams 0]
set_io_pin_constraint -region $north_region -pin_names [engine_streams 1]
foreach engine {0 1} {
  foreach bus {fld_data fld_container fld_seq} {
    set names [bus_ports $bus]
    set half [expr {[llength $names] / 2}]
    set_io_pin_constraint -group -order -pin_names [lrange $names [expr {$engine * $half}] [expr {($engine + 1) * $half - 1}]]
  }
}

# AHB-Lite with hclk and hresetn on the north edge east of the banks, test
# ports between the header buffer and the banks. The AHB-Lite registers sit
# beside the table writer that their commands feed, east of the banks, and
# with their pins in the west stretch the data nets ran 130 um.
set ahb_region [format "top:%.3f-%.3f" [expr {$north_banks_east + $pin_gap}] [expr {$core_x1 - $pin_gap}]]
set test_region [format "top:%.3f-%.3f" [expr {$north_header_east + $pin_gap}] [expr {$north_banks_west - $pin_gap}]]
set_io_pin_constraint -region $ahb_region -pin_names [ports_named {h*}]
set_io_pin_constraint -region $test_region -pin_names [ports_named {scan_* test_mode}]
foreach bus {haddr hwdata hrdata} {
  set_io_pin_constraint -group -order -pin_names [bus_ports $bus]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# The two engines' windows meet along the centre line, where the wide
# context muxes crowd. Cells there are held to a lower density, up to the
# action tables.
lassign [macro_span {^u_eng0\.u_action\.} x] action_west -
set band [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($band_low * $dbu)}] \
  [expr {round($action_west * $dbu)}] [expr {round($band_high * $dbu)}]]
$band setMaxDensity $centre_band_density
