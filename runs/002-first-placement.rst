Run 002: first placement of the full chip
=========================================

The first full netlist (LANES = 12) went through the floorplan, the scan swap,
global placement with the chains stitched by location, repair and legalization
on the plan's 2,300 x 1,920 um core.

Timing at the slow corner in func mode, with 5% derates, the specification's
uncertainties and placement parasitics, ideal clocks:

.. code-block:: text

   u_core.u_pixel_rx.capture_data[1]$_DFF_NP0_/D   4.24   5.74   -1.50 (VIOLATED)
   ...
   u_core.u_pixel_rx.capture_lv$_DFF_NP0_/D        4.31   5.54   -1.22 (VIOLATED)

Only the eleven pixel capture flops fail. Their data arrives through the pad up
to 4.5 ns after the rising edge of pix_clk and is captured on the falling edge,
5 ns later, so with an ideal clock they cannot meet. The plan gives their clock
a deliberate delay of about 2 ns at the clock tree to centre sampling in the
data window; that is the fix, and it belongs to the clock tree stage. Every
other endpoint meets. The first report also showed -6.63 ns on the scan chains'
data inputs, which func mode never selects; the functional constraints now cut
them.

Global routing found no overflow (the tightest gcell at 99%). Utilization is
57.6% against the 53% target, so the outline grows before the clock tree. The
floorplan check passed: every SRAM unrotated with its pins facing its channel,
1,856 SRAM supply bars all with a via, eight scan chains of 1,005 or 1,006
flops, and the pads in package order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS (setup, slow)
     - -1.50 / -15.32 ns, all on the pixel capture flops
   * - Utilization
     - 57.6%
   * - Global route overflow
     - 0
   * - Scan chains
     - 8, 1,005 to 1,006 flops
