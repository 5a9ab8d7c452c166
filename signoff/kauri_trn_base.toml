# Kauri-TRN chip sign-off, the implementation's part that every configuration
# shares: macros, listed cases, crossings and supply feed points

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The analog pad, by a view of its own without the kit's pad-to-pad connection
[[macro]]
name = "sg13g2_IOPadAnalog"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "signoff/sg13g2_IOPadAnalog.lib", typical = "signoff/sg13g2_IOPadAnalog.lib", fast = "signoff/sg13g2_IOPadAnalog.lib" }
model = ["signoff/sg13g2_IOPadAnalog.v"]

# The kit's pad cells and bond pads, which the layout places and the sign-off
# reads by their LEF and GDS. The pads' Liberty is the platform's at the core's
# own supply at each corner (1.08, 1.2 and 1.32 V), as the layout reads it; it
# leaves the analog pad out, so that each cell has one view at each corner.
[[macro]]
name = "sg13g2_io"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "bondpad_70x70"
lib = { slow = "signoff/bondpad_70x70.lib", typical = "signoff/bondpad_70x70.lib", fast = "signoff/bondpad_70x70.lib" }
model = ["signoff/bondpad_70x70.v"]

# Temperature and supply monitor, a black box with views written from the mixed-signal figures
[[macro]]
name = "analog_monitor"
lef = "views/analog_monitor.lef"
lib = { slow = "views/analog_monitor_slow_1p08V_125C.lib", typical = "views/analog_monitor_typ_1p20V_25C.lib", fast = "views/analog_monitor_fast_1p32V_m40C.lib" }
model = ["views/analog_monitor.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and their chains are added after synthesis; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each link between two clock trees whose flops take the same edge; each feeds only the next scan input, and its reset is tied high"

# Supplies enter at their pads: a core pad feeds the ends inside the pad of its
# straps to the core ring, so that the drop includes them, or the ring beside it
# where the ring reaches the pad directly, and each analog pad the landing of its
# own strap stack. scripts/power_sources.py writes the points from the floorplan
# (make power_sources), and make check_power_sources compares them with the layout.
[power]
sources.VDD = [["TopMetal1", 2834.4, 2125], ["TopMetal2", 392.75, 2472.5], ["TopMetal2", 425.25, 2472.5], ["TopMetal2", 747.75, 2472.5], ["TopMetal2", 780.25, 2472.5], ["TopMetal2", 709.75, 283.5], ["TopMetal2", 742.25, 283.5], ["TopMetal2", 1522.75, 283.5], ["TopMetal2", 1555.25, 283.5], ["TopMetal1", 331.2, 2370]]
sources.VSS = [["TopMetal2", 2864, 637.65], ["TopMetal1", 572.7, 2453], ["TopMetal1", 597.7, 2453], ["TopMetal1", 922.7, 2453], ["TopMetal1", 947.7, 2453], ["TopMetal1", 447.7, 303], ["TopMetal1", 472.7, 303], ["TopMetal1", 1797.7, 303], ["TopMetal1", 1822.7, 303], ["TopMetal2", 302, 392.65]]
sources.AVDD = [["TopMetal1", 2616.49, 326], ["TopMetal1", 2701.49, 326]]
sources.AVSS = [["TopMetal1", 2531.49, 326], ["TopMetal1", 2786.49, 326]]

# The pixel capture flops are clocked on purpose behind the rest of the pix_clk
# tree, at about 2.8 ns of insertion, so that the falling edge samples the middle
# of the data window
[[timing.offset]]
name = ["u_core.u_pixel_rx.capture_*"]
reason = "pixel capture clock delayed on purpose to centre sampling in the 4.5 to 10.8 ns window of the pixel port"

# The irq register takes its clock from the clock pad's own net, 1.0 to 1.9 ns
# ahead of the other registers, for its output: its pad into the 5 pF board
# load takes over 3.5 ns of the port's budget at slow
[[timing.offset]]
name = ["u_core.u_regfile.irq$_DFF_PP0_"]
reason = "irq register clocked early on purpose for the output budget of the irq pad into 5 pF"

# The monitor clock divider's flops take clk 1.6 ns ahead of the register target on
# purpose, so that the monitor interface behind the divided clock's own tree stays
# within the 3.5 ns insertion limit. Their only port path is rst_n into their reset
# pins, which the tester holds high in shift.
[[timing.offset]]
name = ["u_core.u_clock_reset.mon_div*"]
reason = "monitor clock divider clocked early on purpose, for the insertion delay of the monitor interface behind the divided clock"

# The output pads' Liberty limits (2.1 pF, 1.2 ns) lie below the 5 pF board load
# that the specification gives, though their tables reach it
[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_valid/pad", "u_pad_res_last/pad", "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "output pad into the 5 pF board load; the pad's tables cover it, its stated limit of 2.1 pF does not"

# The analog pads' padres pin carries the kit's 15 pF model of the pad resistor
# against a 0.3 pF limit; the monitor supplies use the pad pin, and padres drives nothing of ours
[[timing.macro_pin]]
name = ["u_pad_avdd_0/padres", "u_pad_avdd_1/padres", "u_pad_avss_0/padres", "u_pad_avss_1/padres"]
reason = "analog pad resistor pin, left open; its own model puts 15 pF on it against a 0.3 pF limit"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_clock_reset.u_spi_cs_sync.stage1"]
reason = "SPI chip select, an outside pin, seen by clk to arm the SPI reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_rx.read_pointer_gray", "u_core.u_pixel_rx.write_pointer_gray", "u_core.u_spi_slave.acknowledge_toggle", "u_core.u_spi_slave.request_toggle"]
reason = "pixel FIFO Gray pointers and the SPI request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.soft_reset_any"]
to = ["u_core.u_clock_reset.u_soft_reset_sync.stage1"]
reason = "the OR of the two CONTROL soft reset bits, registered on clk, into pix_clk through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_pix_rst_sync.stage1", "u_core.u_clock_reset.u_pix_rst_sync.stage2"]
reason = "the chip reset, released into pix_clk through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_rx.g_entry[*].fifo_word", "u_core.u_spi_slave.request_hold_addr", "u_core.u_spi_slave.request_hold_data", "u_core.u_spi_slave.request_hold_write", "u_core.u_spi_slave.read_data_hold"]
reason = "FIFO words read behind the synchronized write pointer; SPI command, write data and read data held until the toggle that follows them has been synchronized"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.spi_armed", "u_core.u_clock_reset.u_core_rst_sync.stage2"]
reason = "asynchronous resets of the SPI logic, released only by spi_armed and the core reset together. spi_armed is set from a chip select seen high two clk edges earlier, and a low chip select in the two clk edges after it is set or the core reset releases clears it again. A release at a high chip select comes while spi_sclk has no edges; one that finds a transaction under way ends within two clk cycles, before a second spi_sclk edge at 20 MHz and long before the command byte ends, and the transaction is ignored whole"

# In shift mode rst_n is timed as an input of its own, and the tester holds it high
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_rst_sync.stage1", "u_core.u_clock_reset.u_core_rst_sync.stage2"]
modes = ["shift"]
reason = "the chip reset into the core reset synchronizer in shift mode, where the tester holds rst_n high"
