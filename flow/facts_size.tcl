# Cell count, Vt flavours and areas of one database as JSON, for scripts/check_size.py
read_db $::env(SIZE_DB)
set block [ord::get_db_block]

# Kind of a standard cell, from its master, the net it drives and the
# name prefix that the repair or tree command gave it
proc cell_kind {inst master} {
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    return flops
  }
  if {[string match ICG* $master]} {
    return clock_gates
  }
  if {[string match TIE* $master]} {
    return ties
  }
  if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return logic
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_buffers
    }
  }
  if {[regexp {^(clkbuf|clkload|cts_)} $name] || [string match *_clkbuf $name]} {
    return clock_buffers
  }
  if {[string match hold* $name] || [string match HB* $master]} {
    return hold_buffers
  }
  if {[string match INV* $master] && ![regexp {^(split|wire|max_|rebuffer|gain|input|output|load_slew|fanout|buffer)} $name]} {
    return logic
  }
  return repair_buffers
}

set cells 0
set kinds {}
set cell_area 0.0
set macro_area 0.0
set physical 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # fill, taps, end caps and decaps are not cells of the design
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} $name]} {
    incr physical
    dict incr kinds [expr {[string match TAPCELL* $name] ? "taps" : "fill"}]
    continue
  }
  incr cells
  dict incr kinds [cell_kind $inst $name]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    set flavour unknown
  }
  dict incr flavours $flavour
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]

set fields {}
foreach flavour [dict keys $flavours] {
  lappend fields "\"$flavour\": [dict get $flavours $flavour]"
}
set kind_fields {}
dict for {kind count} $kinds {
  lappend kind_fields "\"$kind\": $count"
}
set out [open $::env(SIZE_JSON) w]
puts $out [format {{"database": "%s", "cells": %d, "physical": %d, "flavours": {%s}, "kinds": {%s}, "cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_area_um2": %.3f}} \
  $::env(SIZE_DB) $cells $physical [join $fields {, }] [join $kind_fields {, }] [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] $core_area]
close $out
