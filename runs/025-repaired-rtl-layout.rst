Run 025: the layout of the repaired RTL
=======================================

The RTL repairs of release 1.5 (a frame under way at the ``rst_n`` release, the
SPI arming, thresholds taken at camera frame acceptance) add 82 flops, 80 of
them the matcher's copies of the three thresholds. The whole flow ran again
from synthesis with the release 1.4 settings (``make gds THREADS=8``, commit
afbb91b with the chip-select synchronizer's new pin name), about 15 minutes to
the GDS on this machine.

We judged the first layout with the sign-off's parasitics, slack, clocks and
electrical checks at both grades, from a scratch copy of the configurations
that points at the layout. Three items failed, all in shift at the fast or
typical corner:

.. code-block:: text

   fail removal/shift/fast_1p32V_m40C: -0.14364 ns, rst_n to u_core.u_clock_reset.u_pix_rst_sync.stage2$_DFF_PN0_/RESET_B
   fail removal/shift/typ_1p20V_25C:   -0.079108 ns, the same pin
   fail hold/shift/fast_1p32V_m40C:    -0.007789 ns, u_core.u_spi_slave.request_hold_data[10]$_DFFE_PP0P_/Q
                                        to u_core.u_regfile.g_shadow[8].word[10]$_DFF_PP0_/D

The second stage of the pixel reset synchronizer is the first stage's case of
release 1.4 (runs/022): hold repair in shift put three buffers ahead of it and
left it short. The pose shadow bit takes its data from the SPI slave, whose
clock in shift comes from the test mux hung early on the clk tree, with one
cell of wire between them. The func recovery at the first stage read +0.908 ns
at 7.5 ns with its two delay cells, and the second stage's path arrived 1.7 ns
ahead of its bound, so the final stage ECO puts a ``sg13g2_dlygate4sd3_1``
ahead of the second stage's reset pin and a ``sg13g2_dlygate4sd1_1`` ahead of
the shadow bit (commit 242e9db). Nothing else changed, and the second layout
passed:

.. list-table::
   :header-rows: 1

   * - Check (sign-off, both grades)
     - First layout
     - Second layout
   * - slack
     - 39 of 42
     - 42 of 42
   * - setup at 7.5 ns, at 8.333 ns
     - +0.061, +0.421 ns
     - +0.061, +0.421 ns
   * - hold, removal
     - -0.144 ns
     - +0.005 ns
   * - clocks, electrical, parasitics
     - pass
     - pass

Setup at 7.5 ns fell from release 1.4's +0.328 ns to +0.061 ns. The worst path
is now inside the correlator's statistics (``stats_wsq[1]`` to
``stats_wsq[23]``), and the normalizer paths that bound release 1.4 pass; the
placement moved with the new flops and the clock tree with it.

The project's own checks on the second layout, with this run's slow
parasitics: the floorplan check passed (utilization 53.0%, chains of 1,030 to
1,033 flops, 47 spare groups), the clock tree check passed (clk registers
1.604 to 2.466 ns, spread 0.862 ns against 1.0, pix_clk registers 1.129 to
1.357 ns, the capture cluster 2.444 to 2.448 ns, result port registers 3.190 to
3.200 ns, SRAM clock pins 1.021 to 1.526 ns), and the monitor zone check
passed. The monitor supply check needs the drop analysis of a whole sign-off
and was left to run 026.

The hand-off views' timing summaries at 120 MHz in func (``make`` of the two
reports, with this run's parasitics) gave the pixel port 1.232 ns of setup at
``pix_data[0]`` and 3.638 ns of hold at ``pix_fv`` at slow, 4.841 ns of hold at
fast; the capture cluster stands beside the pix_clk pad, 0.7 mm above
``pix_data[0]``'s pad.

Flow figures of the second layout: 44,897 cells after synthesis (8,139
flops), design area 2,661,581 um2 in the final stage, global routing without
overflow, detailed routing with 0 violations.

Not run here: the function, logic, DRC, LVS, IR and power checks, which the
whole sign-off runs (runs/026).
