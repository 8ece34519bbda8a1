# SYNTHESIS
set synth_vts {R L}
set flop_vt R
set synth_args {-noabc}
set abc_script flow/common/abc_delay.script

# FLOORPLAN
set die_width 131.76
set die_height 263.52
set core_margin 1.08
set bank_bottom 34.56
set bank_gap 12.96
set bank_halo 2.0
set hold_strip 2.16
set fence_width 27.0
set fence_type EXCLUSIVE
set bus_bottom 2.0
set bus_top 261.5
set pin_left 12.52
set pin_right 119.24

# POWER GRID
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# PLACEMENT
set max_routing_layer M6
set place_density 0.6
set place_padding 1
set setup_margin 0
set max_utilization 70
