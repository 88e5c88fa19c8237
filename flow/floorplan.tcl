# Floorplan: core, tracks, macros, pins, blockages and taps
source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/prs.sdc

# Synthesis buffers
# ABC buffers high fanout nets for its own delay target without knowing
# where the loads will be, and insbuf adds one where two ports share a net.
# They all go here, and placement buffers again from real positions.
proc count_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set synth_buffers [count_buffers]
remove_buffers
puts "floorplan: $synth_buffers buffers from synthesis, [count_buffers] kept after remove_buffers"

# The margin lets the straps reach past the outer rails, whose vias would be
# cut off on a core edge that is also the die edge. It is a whole number of
# rows and of M4 tracks, so that macros sit flush with the core edge.
lassign $core_size core_width core_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/prs/floorplan.tcl

# Rows within the halo of a macro are cut, which is the macros' keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/2_floorplan.odb
