# Pothosa-PRS block settings, read by every stage in yosys and openroad

set design prs
set threads 8

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}
set synth_flavour L
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_64x28}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}

# corners
set corners {ss ff}
set corner_libs {ss SS ff FF tt TT}
set setup_corner ss

# synthesis
set synth_clock_ps 1066.67
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# floorplan
# The core was sized from the first synthesis of the real RTL at 53% of
# standard cells plus macros, 1.6:1. make core-size prints the figures again.
set core_utilization 0.53
set core_aspect 1.6
set core_size {224.91 140.67}
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  set core_size $::env(CORE_SIZE)
}
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
set compare_channel 18.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set centre_band_height 20.0
set centre_band_density 50
set pin_layers {M4 M5}

# power grid
set bump_pitch 50.0
set bump_size 16.0
set supply_mv 630

# placement
set place_density 0.62
set place_slew_margin_pct 20
set max_routing_layer M7
set min_routing_layer M2

# scan
set scan_chains 28
set scan_max_length 500
set scan_chains_by_clock {clk 27 hclk 1}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
