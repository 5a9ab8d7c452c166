# Kauri-TRN functional mode

# The core period is set once for each speed grade, as CLK_PERIOD in the
# environment: 8.333 ns for the 120 MHz grade, 7.5 ns for the 133 MHz grade.
# Every figure below that depends on it follows it: the divided clocks, each
# clock's setup uncertainty of 3% of its period, the rst_n and irq budgets of
# 30%, and the bounds of the asynchronous crossings.
if {![info exists ::env(CLK_PERIOD)]} {
    error "CLK_PERIOD is not set: 8.333 for the 120 MHz grade, 7.5 for the 133 MHz grade"
}
set clk_period $::env(CLK_PERIOD)
set pix_period 10.0
set spi_period 50.0

# Mode
# Functional mode holds the test muxes on their functional clocks and leaves scan and clock gates to the logic
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
proc setup_uncertainty {period} {
    return [format %.3f [expr {0.03 * $period}]]
}
set_clock_uncertainty -setup [setup_uncertainty $clk_period] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Result clocks
create_generated_clock -name res_clk -source [get_ports clk] -edges {1 3 5} [get_ports res_clk]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $clk_period}]] [get_clocks res_clk]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk]

# The divider sampled on the falling edge of clk, taken at the test mux, so that the tree builder sees a gate and not the register
create_generated_clock -name res_phase_clk -source [get_ports clk] -edges {2 4 6} [get_pins u_core.u_clock_reset.u_res_phase_mux.u_cell/X]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $clk_period}]] [get_clocks res_phase_clk]
set_clock_uncertainty -hold 0.05 [get_clocks res_phase_clk]

# Monitor clock
# clk divided by 8, taken at the test mux after the divider for the same reason as res_phase_clk
create_generated_clock -name mon_clk -source [get_ports clk] -divide_by 8 [get_pins u_core.u_clock_reset.u_mon_clk_mux.u_cell/X]
set_clock_uncertainty -setup [setup_uncertainty [expr {8 * $clk_period}]] [get_clocks mon_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mon_clk]

# Pixel clock
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# SPI clock
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
set_clock_uncertainty -setup 1.50 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's analog pads have one timing view for all corners, so they take the derate of a typical-only view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Board
# Every port has a pad, so port delays count from the clock at its pin and take no reference pin
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# Pixel port
set pixel_inputs [get_ports {pix_data[*] pix_fv pix_lv map_sel}]
set_input_delay -clock pix_clk -max 4.5 $pixel_inputs
set_input_delay -clock pix_clk -min 0.8 $pixel_inputs

# Result port
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay -clock res_clk -max 7.0 $result_outputs
set_output_delay -clock res_clk -min -1.5 $result_outputs

# SPI port, inputs against the falling edge of spi_sclk
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 12.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Reset and interrupt
set_input_delay -clock clk -max [expr {0.3 * $clk_period}] [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_output_delay -clock clk -max [expr {0.3 * $clk_period}] [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# Asynchronous clock pairs
# pix_clk and spi_sclk are unrelated to clk and to each other. Every functional path between them
# ends in a synchronizer (Gray pointers, toggles, soft resets, resets) or in data held until a
# synchronized signal has been seen (FIFO words, SPI command and read data). The scan chains also
# link flops of different clocks through their scan data inputs, which func mode never selects.
# Each such path is bounded by the core period with hold dropped; clk's divided clocks count with it.
set core_clocks [get_clocks {clk res_clk res_phase_clk mon_clk}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pix_clk] -to [concat $core_clocks [get_clocks spi_sclk]]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [concat $core_clocks [get_clocks pix_clk]]
set_max_delay $clk_period -ignore_clock_latency -from $core_clocks -to [get_clocks {pix_clk spi_sclk}]
set_false_path -hold -from [get_clocks pix_clk] -to [concat $core_clocks [get_clocks spi_sclk]]
set_false_path -hold -from [get_clocks spi_sclk] -to [concat $core_clocks [get_clocks pix_clk]]
set_false_path -hold -from $core_clocks -to [get_clocks {pix_clk spi_sclk}]

# Pixel FIFO pointers
# A Gray pointer's bits must all settle at the far side within one period of the
# clock that moves the pointer, so that at most one increment is in flight and the
# write side never counts a free word that the read side has not yet freed. The
# read pointer moves on clk, whose period is 7.5 ns at the 133 MHz grade, the
# shortest of either pointer's clock at either grade. One layout serves both
# grades, so both take the same bound of 7.0 ns, below that period.
set gray_pointer_bound 7.0
set_max_delay $gray_pointer_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_pins {u_core.u_pixel_rx.*_pointer_sync.stage1*/D}]
set_max_delay $gray_pointer_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_core.u_pixel_rx.*_pointer_sync.stage1*/D}]

# Chip select
# spi_cs_n also enters the chip-select synchronizer on clk. A bound from a port counts its external
# delay on spi_sclk too, so this one is that delay plus one core period.
set_max_delay [expr {10.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
