# Kauri-TRN layout settings, by stage

# Kit
# Technology, cells, pads and the 512x64 SRAM come from the platform, as sign-off reads them
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::env(TECH_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set ::env(SC_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set ::env(ADDITIONAL_LEFS) [list \
    $::env(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
# Timing reads what the sign-off reads: the platform's cell and 512x64 SRAM
# views, the kit's other SRAMs, the platform's pad views at the core's own supply
# (1.08, 1.2 and 1.32 V) and the analog pad's own view. Each cell is defined
# once at each corner: the platform's pad libraries leave the analog pad out.
set ::env(SLOW_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    signoff/sg13g2_IOPadAnalog.lib \
    $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set ::env(FAST_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    signoff/sg13g2_IOPadAnalog.lib \
    $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set ::env(TYP_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    signoff/sg13g2_IOPadAnalog.lib \
    $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
# Our own views carry the sign-off corner names
set view_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set view_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set ::env(PLACE_SITE) CoreSite
set ::env(DONT_USE_CELLS) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
# The core outline is the one number to change when the cell area moves.
set core_width 2455.2
set core_height 2045.0
set core_space 35.0
set ::env(IO_LENGTH) 180
set ::env(IO_BONDPAD_SIZE) 70
set ::env(IO_SEALRING_OFFSET) 70
set target_utilization 53.0

# Routing layers
set ::env(MIN_ROUTING_LAYER) Metal1
set ::env(MAX_ROUTING_LAYER) Metal5

# Pad ring, in package order: west and east south to north, north and south west to east
set ::env(IO_BONDPAD_NAME) bondpad_70x70
set ::env(IO_CORNER_CELL) sg13g2_Corner
set ::env(IO_FILLER_CELLS) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set ::env(IO_WEST_PINS) {
    u_pad_vss_w u_pad_iovss_w
    u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2 u_pad_pix_data_3
    u_pad_pix_fv u_pad_pix_clk u_pad_pix_lv
    u_pad_pix_data_4 u_pad_pix_data_5 u_pad_pix_data_6 u_pad_pix_data_7
    u_pad_map_sel u_pad_iovdd_w u_pad_vdd_w
}
set ::env(IO_EAST_PINS) {
    u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_vss_e
    u_pad_res_data_0 u_pad_res_data_1 u_pad_res_data_2 u_pad_res_data_3
    u_pad_res_valid u_pad_res_clk u_pad_res_last
    u_pad_res_data_4 u_pad_res_data_5 u_pad_res_data_6 u_pad_res_data_7
    u_pad_vdd_e u_pad_iovdd_e1 u_pad_iovss_e1
}
set ::env(IO_NORTH_PINS) {
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_vdd_n1 u_pad_vss_n1
    u_pad_test_mode u_pad_scan_en u_pad_rst_n u_pad_clk
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq
    u_pad_iovdd_n u_pad_iovss_n
}
set ::env(IO_SOUTH_PINS) {
    u_pad_vss_s0 u_pad_vdd_s0 u_pad_iovss_s0 u_pad_iovdd_s0
    u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovdd_s1 u_pad_iovss_s1
    u_pad_avss_0 u_pad_avdd_0 u_pad_avdd_1 u_pad_avss_1
}
# North: the clock pad stands over the central channel, between its reset and
# test pads on the west and the SPI and interrupt pads on the east, so that the
# clock trunk runs straight down the channel to the middle of the core. The SPI
# group and the I/O supply pair beside its two 16 mA outputs are packed at the
# east end, over the register file in the east logic column.
set north_clock_group {u_pad_test_mode u_pad_scan_en u_pad_rst_n u_pad_clk}
set north_east_group 7
# Filler between neighbouring pads of a packed group
set pad_gap 5.0

# Macros
# Instance pattern, orientation, side that its pins face, and its box in the
# core {x0 y0 x1 y1}. Rows whose pins face north sit on the box's floor, the
# others hang from its roof, and a row's two macros stand either side of the
# central channel.
set macro_table {
    {u_map_store[./]u_bank_[01][./]u_macro$}      MX north {150 0 1800 560}
    {u_map_store[./]u_bank_[23][./]u_macro$}      R0 south {150 0 1800 560}
    {u_window_store[./]u_buffer_[01][./]u_macro$} MX north {518 590 1432 709}
    {u_template_store[./]u_half_[01][./]u_macro$} R0 south {150 1040 1800 1232}
    {u_line_buffer[./]u_lane_[01][./]u_macro$}    MX north {249 1258 1701 2044}
    {u_line_buffer[./]u_lane_[23][./]u_macro$}    R0 south {249 1258 1701 2044}
    {^u_monitor$}                                 R0 north {2205 0 2405 150}
}
set central_channel {935.0 1015.0}
set macro_box_tolerance 5.0
set ::env(MACRO_PLACE_HALO) {20 20}
set monitor_keepout 25.0
set pixel_strip {0 0 130 2044}

# Placement
set ::env(PLACE_DENSITY) 0.62
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1

# Clock tree
# The fanout limit of 8 binds the tree as it binds logic. The tree builder
# clusters the clock gate copies as it clusters registers (it takes them for
# macros, whose clusters it would otherwise let span 1.5 mm), and picks the
# leaf buffer whose limit, derated, covers a cluster's load. Its default derate
# of 0.01 picked buf_16 and added dummy loads (16 mW in release 1.0's leaves);
# at 1.0 most leaves take buf_2, 1.9 mW less than buf_4 at 0.6 (runs/021).
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(CTS_BUF_DISTANCE) 600
set ::env(CTS_BUF_LIST) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_tree_buffer sg13g2_buf_8
set cts_sink_cap_derate 1.0
# Clock gates are copied down to six registers within 60 um, which the weak gate
# cell drives within the 150 ps clock slew at typical. Leaves of clk may arrive
# up to the spread window ahead of the target (the spread that the design needs,
# derived in the plan's power plan); earlier ones get delay cells that bring
# them inside it. Other clocks' leaves are balanced to within the tolerance.
# Delay that every leaf under a tree net needs goes once ahead of that net's
# driver, short of it by the shared margin.
set gate_fanout 6
set gate_span 60
set clock_wire_length 600
set balance_tolerance 0.2
set clk_leaf_window 0.6
# Registers of clk held to the tolerance inside the window: the normalizer
# captures the correlator's statistics, whose paths bind at 7.5 ns, and an early
# capture leaf there cost 0.46 ns of skew (runs/022)
set clk_tight_registers {u_core.u_normalizer.*}
set balance_percentile 98
set balance_leaf_buffer sg13g2_buf_4
set shared_margin 0.05
# Clock pins that take their edge this much ahead of the registers' target, each
# group on a buffer of its own: the irq register for the irq pad into 5 pF in
# func; the test input of the SPI clock mux, which clocks miso_q in shift, for
# spi_miso's shift budget; the res_phase_clk sampler and the mon_clk divider, so
# that the result port registers and the monitor interface, behind their own
# trees, stay within the insertion limit; and the test inputs of the mon_clk and
# res_phase_clk muxes, which bring the monitor interface and the result port
# registers near the mean of the other registers in shift
set early_clock_pins {
    {u_core.u_regfile.irq$_DFF_PP0_/CLK} 1.4
    u_core.u_clock_reset.u_spi_clk_mux.u_cell/A1 1.6
    {u_core.u_clock_reset.res_phase_q$_DFF_NP0_/CLK} 1.0
    {u_core.u_clock_reset.mon_div*/CLK} 1.6
    u_core.u_clock_reset.u_mon_clk_mux.u_cell/A1 1.0
    u_core.u_clock_reset.u_res_phase_mux.u_cell/A1 0.8
}
# The irq register hangs on the clock pad's own net, ahead of the tree's first
# buffer, since its pad into 5 pF leaves no room for the tree's root buffers
set pad_clock_pins {{u_core.u_regfile.irq$_DFF_PP0_/CLK}}
# miso_q, on the falling edge of the SPI clock, takes its inverter's clock straight
# from the SPI clock mux, for spi_miso's budget in shift, where that mux gives clk
set root_clock_pins {{u_core.u_spi_slave.miso_q$_DFF_NP0_/CLK}}
set balance_cells_by_delay {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.1}
# SRAM clock lead, per macro: the macro's clock pin takes its edge this much ahead
# of the earliest of its own read-data registers (plan, Timing budgets at the slow
# corner). Bounds: at least the slowest read at the 133 MHz grade less the period
# after uncertainty (0.04 ns) with the estimate's error on extracted wires (0.15 ns);
# at most the period after uncertainty less the longest SRAM input path at a lead
# of zero (5.73 ns, the map store's enable, its 0.97 ns setup included) and a
# margin of 0.35 ns. The balance hangs each macro early by the balance tolerance
# and then delays it to the lead. With the read registers no longer balanced up
# to the target, a lead of 0.6 on estimates read 0.117 to 0.571 ns extracted.
set sram_clock_lead 0.8
set sram_lead_min 0.2
set sram_lead_max 1.2
# Delay cells in the pixel capture clock move its falling edge to the middle of the
# 4.5 to 10.8 ns data window. The target is the capture flops' insertion delay at slow.
set capture_delay_cell sg13g2_dlygate4sd3_1
set capture_clock_latency 2.8
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.1
# Shift hold is repaired on placement estimates, and came out 9 ps short after
# routing with the margin of func
set shift_hold_margin 0.12
# Delay cells ahead of the pixel reset synchronizer's reset pins, from the pins
# back. They set rst_n's arrival there between removal in shift (the flops then
# take clk through the pixel clock mux, about 3.5 ns after the pad at slow) and
# the func bound of one core period on rst_n into pix_clk. With four of the
# longest the layout built at 7.5 ns read func -0.532 ns and shift hold +1.494 ns
# (slow) and +0.537 ns (fast) in the sign-off; each such cell is about 0.59 ns at
# slow and 0.24 ns at fast, the shortest about 0.35 and 0.15. Since release 1.4
# hold repair in shift puts cells of its own on each pin, and three more pushed
# the func bound to -0.488 ns (runs/021), so the chain is off and a pin that
# hold repair leaves short gets its own cells below.
set pixel_reset_delay_cells {}
# Hold and removal at fast, where the sign-off's extraction reads a pin short
# after the flow's own repair: spi_cs_sync's first stage in shift, the pixel
# reset synchronizer's reset pins for removal in shift, and two pose shadow bits
# in shift behind the SPI clock's early test mux. Each reset pin takes one cell,
# since a second on the first stage cost 0.155 ns of recovery in func at 7.5 ns
# against +0.600 ns of removal in shift (runs/029).
set hold_delay_pins {
    {u_core.u_clock_reset.u_spi_cs_sync.stage1$_DFF_P_/D} sg13g2_dlygate4sd1_1
    {u_core.u_clock_reset.u_pix_rst_sync.stage1$_DFF_PN0_/RESET_B} sg13g2_dlygate4sd3_1
    {u_core.u_clock_reset.u_pix_rst_sync.stage2$_DFF_PN0_/RESET_B} sg13g2_dlygate4sd3_1
    {u_core.u_regfile.g_shadow\[8\].word\[9\]$_DFF_PP0_/D} sg13g2_dlygate4sd1_1
    {u_core.u_regfile.g_shadow\[8\].word\[10\]$_DFF_PP0_/D} sg13g2_dlygate4sd1_1
}

# Routing
set global_route_adjustments {Metal1 0.5 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set ::env(DIODE_CELL) sg13g2_antennanp
set ::env(FILL_CELLS) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare cells
# One group on each point of a grid over the standard-cell rows, where the
# group's footprint is clear of macros, halos and blockages, and one more at the
# centre of each unit below. Every input is tied low except those named high.
set spare_pitch 250.0
set spare_units {u_core.u_regfile u_core.u_spi_slave}
set spare_group {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1   3
    sg13g2_nor2_1    3
    sg13g2_inv_1     2
    sg13g2_mux2_1    2
    sg13g2_and2_1    1
    sg13g2_or2_1     1
    sg13g2_xor2_1    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_buf_4     1
}
set spare_tie_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_group_width 30.0
