# Flow settings

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27

# Vt flavours: LVT first, SLVT for repair, RVT for the clock gate and later recovery
set vt_lef_tags {L SL R}
set vt_lib_tags {LVT SLVT RVT}
set cell_families {AO INVBUF OA SIMPLE SEQ}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# macros, each with a typical view only
set macro_masters {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x128 fakeram7_64x28}

# synthesis
set synth_top brp
set clock_gate_cell ICGx1_ASAP7_75t_R
set flop_cell DFFHQNx1_ASAP7_75t_L
set abc_delay_ps 900
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# Port buffer: BUFx4 has BUFx2's input capacitance and half its delay per fF of load (doc/spec.rst, Port paths).
set port_buffer {BUFx4_ASAP7_75t_L A Y}

# cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DFFASRHQNx1* DHL* DLL* *_ASAP7_75t_R}

# floorplan
set core_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
# Core outline fixed at RTL freeze for NCH=3 (54% starting utilization of the frozen netlist).
# Other NCH values size the core from their own netlist.
set frozen_core {3 {200.88 125.55}}
set macro_halo 2.0
set min_row_length 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set store_channel 21.0

# share of the core width taken by the chain slices, and the edge of each chain's regfiles
set slice_fraction {1 0.30 2 0.44 3 0.45}
set chain_edges {1 {0 north} 2 {0 north 1 south} 3 {0 north 1 north 2 south}}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.384

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.6
set m7_pitch 5.4
set m7_offset 1.0
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 0.5
set macro_m5_pitch 1.08
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# routing
set signal_layers M1-M7
set clock_layers M4-M7
set grt_min_layer M2
# Derate M2 and M3 more than the platform's 0.25 to move through-routes off the pin layers.
# At 0.25 M2 carried 32% of its tracks and M4 11%, so M4 has room to take them.
set grt_adjustments {M2 0.55 M3 0.35 M4-M7 0.25}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_chains 8
set scan_clk_chains 7
set scan_flop SDFHx1_ASAP7_75t_L
set scan_balance 0.10
set scan_end_distance 10.0
set scan_pull_distance 40.0

# placement
set place_density 0.50
set setup_margin 0
set hold_margin 5
# Hold margin of the repair at global route. Detailed routing moved hold at FF by -1 ps at the median
# and -4 ps at the 5% tail against the global route estimate (closure rebuild, 5_1_grt against
# 5_route.spef), and at a margin of 5 ps 1,450 endpoints came out below the ECO's 8 ps. Of those,
# 86 had 12 ps or more at global route, so this margin leaves the ECO about a tenth of the buffers.
set grt_hold_margin 12
# Hold margin of the input port paths at global route, and the inputs left out of it. Detailed routing
# moved the hold of input port paths by up to -20.7 ps at FF (-15.4 ps at the 5% tail) against the global
# route estimate (release 1.0 build, 5_1_grt against 5_route.spef), mostly in the clock arrivals of the
# reference register and the capture register and in the long wires from the ports. The ECO's 8 ps plus
# that shift, with a third more for another machine's routing, gives 35 ps (doc/spec.rst, Port paths).
# scan_en reaches every scan flop, so it keeps the common margin.
set grt_port_hold_margin 35
set port_margin_skip {scan_en}
# Largest gap from a port's pin to its buffer. A buffer on the free site nearest its pin stands at most 3 um
# from it, but where a macro fills the rows in front of the pins (the west edge's regfile, the south edge's
# table) the buffers go beside the macro, up to 11 um away. A buffer within 3 um of its pin kept the pin's
# capacitance in 26 of 29 inputs and 98 of 109 outputs of two routings (held-net run's second routing),
# against 2 of 28 at 8 to 12 um (doc/spec.rst, Port paths).
set port_buffer_distance 12.0
# Hold buffer of the repairs after the tree and at global route. BUFx4 gives 25 to 29 ps at SS and 1.5 to
# 1.6 ps more for each fF of load; BUFx2 gives 19 to 21 ps and 2.6 to 2.9 ps. For the same hold delay a chain
# of BUFx4 follows the capacitance of its wires by less than half as much, for 7% more area (doc/spec.rst, Port paths).
set hold_buffer BUFx4_ASAP7_75t_L
# Width of the band along the die's edges whose nets detailed routing takes in the held pass: the port
# buffers stand in it, and so do the neighbours whose coupling sets the pins' capacitance. A port whose
# buffer stands farther in adds the box from its pin to its buffer, widened by held_margin.
set held_band 5.0
set held_margin 2.0

# clock tree
set cts_buffer BUFx12f_ASAP7_75t_L
set cts_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_pins {clk rclk wclk}
