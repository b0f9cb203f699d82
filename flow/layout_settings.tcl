# FLOORPLAN
set design_top slb
set place_site asap7sc7p5t
set core_utilization 52.0          ;# cells and macros over the core, percent
set outline_aspect 1.4             ;# die width over height

# Outline frozen at RTL freeze, from the synthesized netlist at 52%:
# core 238.248 x 169.560 um, die 240.408 x 171.720 um (41,283 um2)
set frozen_rows 628                ;# rows of the core
set frozen_sites 4412              ;# sites across the core
set core_margin 1.08               ;# 4 rows

# SRAMS
set sram_master fakeram_256x64
set sram_table_count 16
set sram_ring_count 4
set sram_channel 11.0              ;# pin channel of a facing pair
set sram_halo 2.0                  ;# rows are cut this far around every SRAM
set sram_back_gap_min 16.0         ;# narrower gaps between pairs are blocked whole
set sram_mouth_depth 6.0           ;# band area at a channel's end kept free of logic
set sram_north_row {bank0 bank1 ring0 ring1}
set sram_south_row {bank2 bank3 ring2 ring3}
set sram_north_orient {MY R0}      ;# west and east SRAM of each pair
set sram_south_orient {R180 MX}

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_clock_port clk_core
set pin_source_lef tests/fixtures/release_1.1/slb.lef   ;# release 1.1's abstract, whose pins both grades keep

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SPARE CELLS
# Islands of spare cells for a later metal-only ECO, on a grid of columns and rows
# over the cell rows (the band between the SRAM rows). Every island is laid alike:
# two rows, left-aligned, the first on an R0 row and the second on the MX row
# above, each a list of type and cell in order from the west. A tie cell in each
# row holds that row's inputs low. Names are spare_<column>_<row>_<type>.
set spare_prefix spare_
set spare_columns 12
set spare_rows 4
set spare_row0 {tie0 TIELOx1_ASAP7_75t_R flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx4_ASAP7_75t_R}
set spare_row1 {tie1 TIELOx1_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R aoi0 AOI22x1_ASAP7_75t_R oai0 OAI22x1_ASAP7_75t_R xor0 XOR2x1_ASAP7_75t_R mux0 AO22x1_ASAP7_75t_R}
set spare_clock clk_core
set spare_max_distance 20.0        ;# um from any point of the cell rows to an island
set spare_max_shift 4.0            ;# um an island may stand off its grid point to clear the taps

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set m7_reserve_layer M7
set route_critical_nets 10         ;# percent of nets whose layers follow their slack

# POWER
set pdn_rail_width 0.018
set pdn_m8_width 1.6
set pdn_m8_pitch 10.8
set pdn_m9_width 0.8
set pdn_m9_pitch 2.7
set pdn_pin_layer M9
set pdn_sram_strap_width 0.216
set pdn_sram_strap_pitch 4.32

# SCAN
set scan_chain_count 16
set scan_ts_chain 15
set scan_core_clock clk_core
set scan_ts_clock clk_ts
set scan_en_port scan_en
set scan_en_leaf_fanout 24
set scan_en_leaf_buffer BUFx4_ASAP7_75t_R
set scan_en_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_en_root_buffer BUFx16f_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_out_inverter INVx2_ASAP7_75t_R

# PLACEMENT
set place_density 0.60             ;# 0.62 left a gcell edge over capacity mid-band
set place_seed 1                   ;# the placer's default; calibration draws take others (PLACE_SEED)
set place_pad_left 1
set place_pad_right 1

# REPAIR
set max_data_slew 150              ;# ps, half the library's limit
set hold_setup_loss 10             ;# ps, the most a hold buffer may take from a watched path
set hold_setup_watch 300           ;# ps, paths with less setup slack are watched

# CLOCK TRIM
set clock_trim_skew 24             ;# ps, register skew at SS that the trim aims under
set clock_trim_insertion 285       ;# ps, mean register arrival at SS above which the trunk goes SLVT
set clock_trim_trunk_levels 3      ;# buffer levels from the clock port
