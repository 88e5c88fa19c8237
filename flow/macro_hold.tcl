# Hold at the macro inputs at FF, after the clock tree, for scripts/check_macro_hold.py
source flow/setup.tcl
set ::clock_tree_built 1
read_design $::env(HOLD_DB)
# A routed database is read with its extracted parasitics; before routing
# they are estimated from placement.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner [lindex $corner 0] $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[regexp {/(addr_in|wd_in|we_in|ce_in)(\[\d+\])?$} [get_full_name $pin]]} {
    lappend pins $pin
  }
}

set out [open $::env(HOLD_PINS) w]
foreach pin $pins {
  puts $out [get_full_name $pin]
}
close $out

report_checks -path_delay min -corner ff -to $pins -group_path_count [llength $pins] \
  -endpoint_path_count 1 -format json > $::env(HOLD_REPORT)
