# SETTINGS SHARED BY EVERY LEVEL
# What differs between the chips of the family is in flow/levels/LEVEL.tcl,
# which setup.tcl reads after this file.

# DESIGN
set design_netlist 1_synth.v
# Constraints by mode; the layout is placed in the functional mode and
# repaired in both from the clock tree on.
set design_sdc(func) constraints/func.sdc
set design_sdc(shift) constraints/shift.sdc
set design_threads 4

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit_io_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
# The kit ships no bond pad view; the one beside its flow platform is read in place.
set kit_bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set kit_srams [list RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist]
set kit_corners [list slow fast]
set kit_liberty(slow) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set kit_liberty(fast) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set kit_sram_suffix(slow) slow_1p08V_125C
set kit_sram_suffix(fast) fast_1p32V_m55C
set kit_site CoreSite
set kit_row_height 3.78
set kit_dont_use [list sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold]

# FLOORPLAN
set floorplan_utilization 0.56
set floorplan_core_to_pads 40.0
set floorplan_seal_ring_space 70.0
set floorplan_track_pitch_x 0.48
set floorplan_track_pitch_y 0.42
set floorplan_track_layers [list Metal1 Metal2 Metal3 Metal4 Metal5]

# PAD RING
set pad_io_site sg13g2_ioSite
set pad_corner_site sg13g2_cornerSite
set pad_corner_master sg13g2_Corner
set pad_bond_master bondpad_70x70
set pad_fillers [list sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200]
# Pad order along each side, west to east on north and south, south to north on west and east.
set pad_order(west) [list \
  smp_chan_0 smp_chan_1 smp_first smp_valid iovdd_west_0 \
  smp_data_0 smp_data_1 smp_data_2 vdd_west_0 smp_clk vss_west_0 smp_data_3 smp_data_4 smp_data_5 \
  iovss_west_0 smp_data_6 smp_data_7]
set pad_order(east) [list \
  irq ring_out_frame ring_out_0 ring_out_1 iovdd_east_0 ring_out_2 ring_out_3 vdd_east_0 \
  ring_clk vss_east_0 ring_in_0 ring_in_1 iovss_east_0 ring_in_2 ring_in_3 ring_in_frame rst_n]
set pad_order(south) [list \
  scan_in_0 scan_in_1 scan_in_2 scan_in_3 iovdd_south_0 scan_en vdd_south_0 clk vss_south_0 \
  test_mode iovss_south_0 scan_out_0 scan_out_1 scan_out_2 scan_out_3]
set pad_order(north) [list \
  iovdd_north_0 iovss_north_0 iovdd_north_1 vdd_north_0 iovss_north_1 iovdd_north_2 vss_north_0 \
  iovss_north_2 vdd_north_1 iovdd_north_3 vss_north_1 iovss_north_3 iovdd_north_4 iovss_north_4 iovdd_north_5]

# MACROS
set macro_sample_ring {u_sample_ram_([0-3])\W}
set macro_fft_bank {u_fft_bank_([0-3])\W}
set macro_packet_buffer {u_packet_ram\W}
set macro_halo 20.0
set macro_row_keepout 5.0
set macro_channel 40.0
set macro_channel_density 75 ;# percent, for global placement
set macro_row_gap 20.0
set macro_bank_gap 40.0
set macro_packet_clearance 60.0
set macro_fft_unit {^u_fft_engine$}
set macro_fft_density 0.5
set macro_fft_gap_min 120.0

# POWER GRID
set pdn_rail_width 0.44
set pdn_ring_width 10.0
set pdn_ring_spacing 5.0
set pdn_ring_core_offset 6.0
set pdn_top1_width 4.0
set pdn_top1_pitch 60.48
set pdn_top2_width 4.0
set pdn_top2_pitch 60.48
set pdn_macro_width 2.0
set pdn_macro_pitch 15.0
set pdn_macro_offset 4.0

# PLACEMENT
set place_density 0.55
set place_seed 1

# SCAN
set scan_chains 4
set scan_balance 0.02
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_sync_first_stage {first_stage}
set scan_in_pad {u_pad_scan_in_%d}
set scan_out_pad {u_pad_scan_out_%d}
set scan_enable_pad u_pad_scan_en
set scan_test_mode_pad u_pad_test_mode
set scan_gate_master sg13g2_and2_1
set scan_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set scan_fanout 8

# RESET TREES AND TIE CELLS
# Domain resets with more loads than this get a tree by place; each level
# takes the next buffer size. Tie cells drive at most the fanout limit.
set reset_tree_pin RESET_B
set reset_tree_min_loads 300
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tie_fanout 8

# SPARE CELLS
# Groups on a grid over the core, no point of it farther from a group than the
# reach, together at least the share of the cell area (with a margin for the
# cells that the tree and repairs add later).
set spare_pitch 350.0
set spare_reach 250.0
set spare_share 0.020
set spare_gates {
  sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_4 2 sg13g2_buf_4 2 sg13g2_and2_2 1
  sg13g2_or2_2 1 sg13g2_xor2_1 1 sg13g2_mux2_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1
}
set spare_flops {sg13g2_sdfrbpq_2 2}
set spare_clock_pad u_pad_clk
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO

# CLOCK TREE
# The fanout limit of 8 binds the tree too. The SRAMs take their clock this
# much ahead of the register leaves, for the read path into the registers.
set cts_cluster_size 8
# Widest leaf cluster in microns. Unbounded, a leaf buffer took registers on
# both sides of an FFT bank, and the wire round the macro broke the clock
# slew limit at the typical corner.
set cts_cluster_diameter 100.0
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_macro_clock_pins {A_CLK A_BIST_CLK}
set cts_macro_advance 0.5
set cts_macro_buffer sg13g2_buf_8
set cts_macro_tap_trials 8
set cts_setup_margin 0.05
set cts_hold_margin -0.001
set cts_macro_hold_margin 0.1

# ROUTING
# Signals take Metal2 to Metal5 and reach cell pins on Metal1; the top metals
# carry only the supplies. Global-route capacity is cut most on the layers
# that the detailed router finds hardest.
set route_signal_layers {Metal2 Metal5}
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_diode sg13g2_antennanp
# The kit ships no rules for this extractor; those beside its flow platform are read in place.
set route_extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Resistance (ohm/um) and capacitance (fF/um) of each signal layer for the
# estimates ahead of extraction, fitted by scripts/fit_wire_rc.py to the
# nominal extraction of the routed database of commit 45bf6bb. The technology
# LEF gives 0.09 fF/um on every layer, about 40% below the extraction, so
# repairs before routing left long wires on small drivers.
set route_layer_rc {
  Metal1 {0.688 0.133}
  Metal2 {0.436 0.144}
  Metal3 {0.440 0.183}
  Metal4 {0.441 0.118}
  Metal5 {0.442 0.152}
}
# Capacitance of the extracted wires at each corner over nominal.
set route_capacitance_scale(slow) 1.12
set route_capacitance_scale(typ) 1.0
set route_capacitance_scale(fast) 0.88
# Decap goes in before detailed routing, where it keeps Metal1 clean, and
# plain fill takes the gaps too narrow for it.
set route_fillers {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# FINAL
set final_fillers {sg13g2_fill_2 sg13g2_fill_1}
# Power recovery on the extracted wires: share of the paths with slack that
# may give it up, and the setup slack that they keep, in falling steps.
set final_recover_paths 100
set final_recover_margins {0.65 0.58 0.52}
# Rounds of repair after it, and what they keep in hand: slew and capacitance
# in percent of the limits, setup and hold in nanoseconds. The setup margin
# is the specification's 5% of the period (0.424 ns) and 45 ps for the
# difference between the flow's extraction and the sign-off one.
set final_eco_rounds 2
set final_eco_margin {slew 10 cap 10 setup 0.47 hold -0.001}
