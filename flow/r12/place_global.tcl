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
write_db $build/4_0_first.odb

# The rows' cells move into their regions, spread over the region's rows,
# and stay there (FIRM) while the rest of the logic is placed again around
# them. Fixed cells that overlap would leave an overflow that the placer
# cannot remove. No region is written to the database: the placer diverges
# with regions (GPL-0305), and the legalizer takes them for fences that no
# other cell may enter (DPL-0036 on 1,907 cells).
place_window_rows
spread_window_rows
hold_window_rows FIRM
global_placement -timing_driven -density $place_density
hold_window_rows PLACED
global_connect

stitch_scan_chains $build/scan_chains.json
global_connect
write_db $build/4_1_global.odb
