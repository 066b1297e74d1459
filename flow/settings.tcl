# Layout flow settings

# design and kit
set design chenab_itx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set macro_master fakeram7_128x64
set threads 8

# floorplan outline, from the routed 1.06 GHz block
set outline_def release_1.0_outline.def
set aspect_ratio 1.6
set aspect_tolerance 0.01

# bank block
set bank_arrangement columns
set bank_macro_pattern {g_bank\[(\d)\].*g_macro\[(\d)\]}
set bank_channel 6.0
set bank_channel_min 5.0
set bank_gap 0.48
set macro_halo 1.08

# clock trunk corridor to the array centre, west and southwest of the bank block, as shares of the core
set array_centre_x 0.36
set array_centre_y 0.46
set trunk_corridor_width 3.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 4.8
set strap_m6_width 0.288
set strap_m6_pitch 5.76
set strap_m7_width 0.288
# M7 straps every 9.6 um give each SRAM a VDD and a VSS strap above it. At
# 19.2 um the SRAMs' ground current ran along M6 to a strap beside the macro.
set strap_m7_pitch 9.6
set strap_m7_offset 4.8
set strap_m8_width 1.6
set strap_m8_pitch 19.2
set strap_m9_width 1.6
set strap_m9_pitch 19.2
set macro_strap_m5_width 0.12
set macro_strap_m5_pitch 2.4
set cut_pitch_m6_m7 {0.322 0.078}
set cut_pitch_m8_m9 0.114

# routing
set signal_layers M2-M7
set supply_layers M8-M9

# scan
set scan_chains_core 8
set scan_chains_fabric 1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_output_gate AND2x2_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R
set sync_first_stage_pattern {*first_stage*}

# spare clusters
# Each cluster is two abutting rows, flops and the high tie in the first. Their
# flops take the clock of the nearest registers of a trial placement, voted again
# on the global placement.
set spare_flavour R
set spare_row_flops {dff0 SDFHx1 dff1 SDFHx1 tiehi0 TIEHIx1}
set spare_row_gates {tielo0 TIELOx1 inv0 INVx1 inv1 INVx1 buf0 BUFx2 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33 aoi0 AOI22xp5 oai0 OAI22xp5 xor0 XOR2xp5}
# A grid of 10 by 7 (16.1 by 14.2 um) puts every free point within 13.5 um of a
# cluster along x plus y when each lands on its grid point. Taps every 20 um and
# the trunk corridor push some aside, and the stage adds a cluster (purpose reach)
# wherever a free point is still beyond spare_reach.
set spare_grid_columns 10
set spare_grid_rows 7
set spare_reach 15.0
set spare_edge_band 3.0
set spare_clearance 1.0
set spare_search 10.0
set spare_neighbours 8
# Global placement votes each cluster's clock again on its placed registers. A
# cluster with fewer than spare_vote_least of the eight on one clock lies where
# legalization can tip the vote, and moves up to spare_shift to where all eight agree.
set spare_vote_least 7
set spare_shift 4.0
set spare_anchor_radius 15.0
# extra clusters by purpose: module, anchor ports, clusters
set spare_regs {u_regs {} 2 u_ahb_slave {} 1}
set spare_parser {u_type_resolver {} 1 u_coef_in {coef_valid coef_ready coef_first coef_last} 1}
set spare_sequencer {u_sequencer {} 1}
set spare_resid {u_resid_out {resid_valid resid_ready resid_last} 1}

# placement and repair
set place_density 0.62
set port_register_depth 2.16
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set setup_margin 0

# timing corners from the tree on, each with its Liberty suffix
set timing_corners {ss SS tt TT ff FF}

# clock tree
set clock_wire_layer M5
set trunk_layers {M6 M7}
# M6 and M7 take only the widths of their table (0.032, 0.16, 0.288 um and up), so the
# trunk's wide rule uses the first one above the default, with the spacing it needs.
set trunk_width 0.16
set trunk_spacing 0.072
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_root_inset 1.0
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 40
set clock_max_slew 50
set macro_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set bank_gate_cell ICGx4_ASAP7_75t_L
set hold_margin 15

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# product settings, which the build names for the derivatives only, in their order
if {[info exists ::env(FLOW_PRODUCT_SETTINGS)]} {
  foreach product_settings $::env(FLOW_PRODUCT_SETTINGS) {
    source $product_settings
  }
}
