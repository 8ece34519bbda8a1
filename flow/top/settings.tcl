# SYNTHESIS
set clock_period_ps 941
set synth_vts {R L}
set flop_vt R
set synth_args {-noabc}
set prefix_adder kogge-stone
set abc_script flow/common/abc_delay.script

# FLOORPLAN
set core_inset 1.08
set west_margin 10.8                    ;# bus input buffers
set east_margin 10.8                    ;# bus output buffers
set north_strip 21.6                    ;# pilot port registers
set spine 32.4                          ;# sequencer, readout, lower-row pilot registers
set south_strip 10.8                    ;# results, registers, crossings, clock and reset pins
# A channel must hold clock and repeater cells. With 2.16 um channels, which the halos fill, the tree's
# trunk to the north strip crossed an upper slice unbuffered and came 186 ps after the mean at FF, and
# hold repair put 12 buffers on each pilot input, which then missed setup by 111 ps.
set min_channel 5.4
set slice_halo 1.08
set pilot_pin_span 80                   ;# 163 pilot pins at two M5 tracks

# POWER GRID
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
# The slice is fed only where the top's M7 straps cross its M6 straps. At a pitch of 10.8 um the slice
# dropped 2.006% on VDD (limit 2.0%), so each net has a strap every 5.4 um.
set strap_pitch 5.4                     ;# M7 straps over the slices
set strap_width 0.544
set vdd_strap_offset 1.35               ;# slice-local centre
set vss_strap_offset 4.05
set column_grid 5.4                     ;# slice origins, a multiple of the strap pitch
# The standard-cell grid stops this far from a slice's north and south edges. At the slice halo of
# 1.08 um the M5 straps ended below the last rail of the spine, whose VSS was then fed along its M1 and
# M2 rail only: the top dropped 10.3 mV there, against 6 mV anywhere else.
set pdn_halo_y 0.54

# PLACEMENT
set signal_wire_layers {M4 M5 M6 M7}
set place_density 0.6
set scan_block_clock clk                ;# the slices' chains
set max_slew_ps 320                     ;# the kit's own limit
set setup_margin 0
set max_utilization 95                  ;# cells, taps and slices over the core

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set global_route_adjustment 0.25
# Over a slice only M7 runs. With M7 as its highest layer the global router counts no M7 track there,
# so M8 is added to its range with no capacity.
set grt_headroom_layer M8
# A gcell column under a 0.544 um M7 strap has no vertical track, and the global route leaves some
# gcells there with one net each, which the detailed router passes beside the strap, so congestion
# is allowed after 30 iterations.
set grt_iterations 30
# Nets across a slice, on M7 (level.tcl). With the wide rule on 983 nets the detailed router had reached
# 40% of its first pass after 64 minutes with 13,463 violations. With M7 held back to a quarter in the
# global route it started cleanly, but the global router then took 106 to 109 of the nets down the
# channels on M3 and M5, where the repair's buffers on the Steiner points over the slice cannot serve
# them (111 pins up to 869 ps of slew and -72.7 ps at the global route, and -204.7 ps in a second
# build). The rule is off until one of the two is solved, and the nets run at the minimum
# width behind strong drivers.
set crossing_rule 0
set crossing_width 0.16
set crossing_spacing 0.072
# Layer assignment by resistance. Without it, long nets from the strips to the spine ran down the
# channels on M2 and M3 (36 ohm/um against 12.5 on M7): one pilot net of 238 um on M3 took 430 ps, and
# repair after the route started from -231 ps on 410 endpoints and ended at -44 ps. With it, repair
# started from -51 ps on 45 endpoints and met timing.
set grt_resistance_aware 1
set grt_congestion -allow_congestion
# Each hold buffer reroutes its nets through the global router, which then scans every gcell of the
# die: at the top, hold repair after the global route had not ended after 30 minutes for 1,476
# endpoints. Hold is repaired on the routed database.
set grt_hold_repair 0
set detailed_route_end_iteration 64

# LEVEL
set level_procedures flow/top/level.tcl

# CLOCK TREE
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_setup_margin 10
# The slices stay on the tree builder's macro tree, which reaches their pins 300 to 380 ps after the
# port. Their own trees add 455 ps on average at SS.
set tree_detached_masters {}
set tree_detached_pins {}
set tree_attach root
set macro_clock_buffer BUFx4_ASAP7_75t_R
# The top's trees are delayed to the slices' insertion, clk at its registers and axil_clk at the
# crossing registers alike.
set tree_block_instances {g_slice*}
set tree_delayed_clocks {axil_clk axil_clk}
# clk runs on the top's own trunk (level.tcl), whose taps are balanced one by one.
set tree_trunk_clock clk
set tree_trunk_pitch 45                 ;# um between trunk repeaters
set tree_trunk_buffer BUFx12f_ASAP7_75t_R
set tree_trunk_taps {south {south} spine {spine slices} north {north}}
set tree_trunk_delay_limit 40
set tree_delay_buffer BUFx4_ASAP7_75t_R
set tree_delay_step 20
set tree_delay_limit 40
set hold_margin 10
set max_hold_buffer_percent 30
set eco_hold_margin 5
set eco_setup_margin 15
set eco_setup_options {-skip_pin_swap -skip_gate_cloning}
set eco_slew_margin 20                  ;# percent
# Sign-off's window for port registers is 5% of the period about the mean arrival; leaves whose port
# registers come earlier than 10 ps inside it are delayed by one buffer in the ECO pass.
set eco_port_skew_clock clk
set eco_port_skew_window [expr {0.05 * $clock_period_ps}]
set eco_port_skew_margin 10
set eco_drive_buffer BUFx12f_ASAP7_75t_R  ;# drives a net across a slice
# Closure pass on the routed top (close.tcl)
# With the wide rule on the 441 held nets whose far end read more than 250 ps at SS, the detailed
# router's first pass stood at 16,494 violations at 60% after 50 minutes (m6-top-close-ndr), against
# 8,335 for the whole first pass without it. The rule then goes only to nets on paths that miss setup.
set close_rule_slew ""                  ;# ps at SS at a crossing net's far end: wide rule above
set close_leaf_slew 60                  ;# ps at SS at a leaf's clock pins: split above
set close_setup_margin 10               ;# ps: endpoints below it at SS give up surplus hold buffers
set close_hold_keep 12                  ;# ps of hold slack at the fast corner that stay
set close_slice_clock_buffer BUFx12f_ASAP7_75t_R
set close_delay_cell BUFx2_ASAP7_75t_R

# FINISH
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
