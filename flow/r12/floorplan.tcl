# Release 1.2 floorplan: the released outline, macros, pins and taps
source flow/setup.tcl
source flow/r12/settings.tcl

read_verilog $::env(R12_NETLIST)
link_design $design
read_sdc constraints/prs.sdc

# Synthesis buffers go, as in release 1.0
remove_buffers

lassign $core_size core_width core_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/prs/floorplan.tcl

# Pins exactly as released
set released {}
set file [open $::env(R12_PINS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} continue
  dict lappend released [lindex $line 0] [lrange $line 1 end]
}
close $file
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $released $name]} {
    error "floorplan: port $name is not in the released database"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    }
  }
  if {$shapes eq [dict get $released $name]} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach shape [dict get $released $name] {
    lassign $shape layer x0 y0 x1 y1 status
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  incr moved
}
puts "floorplan: [dict size $released] released ports, $moved moved to their released shapes"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/2_floorplan.odb
