# Kauri-TRN scan shift

set clk_period 40.0

# Mode
# Scan shift puts every domain on clk through the test muxes and holds the asynchronous resets inactive
set_case_analysis 1 [get_ports test_mode]

# Core clock, the only clock in shift
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# Ports, scan_en and the chain ends on pix_data and res_data among them
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports test_mode]]
set_input_delay -clock clk -max [expr {0.3 * $clk_period}] $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max [expr {0.3 * $clk_period}] [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
