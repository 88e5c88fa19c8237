# Release 1.2 placement, first part: global placement, window rows into their regions, scan chains
source flow/setup.tcl
source flow/r12/settings.tcl
source flow/scan.tcl
source flow/r12/regions.tcl
read_design $build/3_pdn.odb
dont_use_cells

swap_scan_flops
global_connect
global_placement -timing_driven -density $place_density

# The rows' cells move into their regions and stay there while the rest of
# the logic is placed again around them.
place_window_rows
global_placement -timing_driven -skip_initial_place -density $place_density
release_window_rows
global_connect

stitch_scan_chains $build/scan_chains.json
global_connect
write_db $build/4_1_global.odb
