Run 015: the 133 MHz grade, measured on the release 1.1 layout and closed at 7.5 ns
==================================================================================

Measured first
--------------

The release 1.1 layout, rebuilt from f4e4845 with ``make gds`` (its final DEF
byte-identical to run 014's), was timed under the 133 MHz grade's configuration:
``signoff run signoff/kauri_trn_133.toml --only slack`` (functional constraints
with ``CLK_PERIOD`` at 7.5 ns). Worst setup -0.546 ns at slow; hold +0.027 ns
(fast); shift setup +0.677 ns. The failing endpoints, sorted by
``scripts/endpoint_classes.tcl`` on that run's database and slow SPEF
(SLACK_MAX=0.0):

.. code-block:: text

   class                                          endpoints   worst (ns)
   SRAM read  line_buffer lane 0                       13       -0.141
   SRAM read  line_buffer lane 1                       12       -0.243
   SRAM read  line_buffer lane 2                       32       -0.360
   SRAM read  line_buffer lane 3                       20       -0.206
   SRAM read  map_store bank 0                         64       -0.195
   SRAM read  map_store bank 2                         64       -0.204
   SRAM read  template_store half 1                     6       -0.218
   arithmetic correlator                                8       -0.546
   arithmetic harris                                    7       -0.387
   arithmetic normalizer                               11       -0.177
   arithmetic warp                                      3       -0.139
   control, ports, divided clocks, crossings            0
   scan shift (shift mode, 40 ns)                       0       +0.677
   total                                              240

The ten worst (slack, start, end):

.. code-block:: text

   -0.546  u_correlator.bank_difference_square[1]   u_correlator.stats_wsq[23]
   -0.387  u_harris.gradient_x[17]                  u_harris.history_xy[16]
   -0.374  u_harris.gradient_x[17]                  u_harris.history_xy[17]
   -0.360  u_line_buffer.u_lane_2.u_macro/B_DOUT[1] u_line_buffer.u_lane_2.rdata[1]
   -0.315  u_line_buffer.u_lane_2.u_macro/B_DOUT[7] u_line_buffer.u_lane_2.rdata[7]
   -0.288  u_harris.gradient_x[17]                  u_harris.history_xy[15]
   -0.257  u_correlator.bank_difference_square[1]   u_correlator.stats_wsq[22]
   -0.256  u_line_buffer.u_lane_2.u_macro/B_DOUT[0] u_line_buffer.u_lane_2.rdata[0]
   -0.251  u_line_buffer.u_lane_2.u_macro/B_DOUT[2] u_line_buffer.u_lane_2.rdata[2]
   -0.243  u_line_buffer.u_lane_1.u_macro/B_DOUT[29] u_line_buffer.u_lane_1.rdata[29]

What the paths show:

- The correlator's ``stats_wsq`` add is a 24-bit ripple chain of 30 stages
  (2.98 to 9.85 ns), which synthesis built for 8.333 ns. Its launch clock is the
  gated bank clock, 0.25 ns after the capture register's.
- Every SRAM read passes one buffer between the macro's data pin and its read
  register (0.18 to 0.48 ns): 386 of them from the router's setup repair and 27
  from its capacitance repair. Lane 2's B_CLK arrives at 2.261 ns and its read
  register's clock at 2.059 ns: the macro was hung 0.4 ns ahead of the register
  target, not of its own registers, which the balance then left 0.2 ns early.
  The clock tree check, run on this layout with the new lead bound, read leads
  of -0.021 to +0.391 ns and failed eleven of the twelve macros.
- The SRAM inputs have 1.544 ns (map store bank 2 enable, from the pixel
  receiver's row count) to 3.6 ns to spare: room for a lead.

Cost of each change
-------------------

Estimates, written beside the changes rather than ahead of all of them (the
synthesis at 7.5 ns ran first, as attempt 1 below), then what was measured.

The 120 MHz power goal left 2.4 mW (102.59 mW in run 014, against 105) and the
floorplan's one point of utilization about 50,000 um2.

.. code-block:: text

   change                                 register bits  area (um2)        power at the workload
   synthesis and layout at 7.5 ns               0        estimate +5,000   estimate +0.5 to 1 mW
   SRAM clock lead per macro                    0        a few delay cells  under 0.1 mW
   read registers at the pins, no buffer        0        -3,000 (413 buffers of 7 um2)   saves the buffers' switching
   normalizer one-hot operand select            9        about 450          about 10 uW
   a pipeline stage in the multiplier          40        about 2,000        not taken: a cycle a step
   one more delay cell on the pixel reset       0        about 20           nil (reset only)

Measured afterwards, in synthesis: the release 1.1 netlist (f4e4845, 8.333 ns)
has 738,999 um2 of standard cells, the new one at 7.5 ns with the select
register 738,341 um2 (logic +2,603, buffers -3,690, flops +9 bits, 430 um2).
The correlator and harris arithmetic needed no RTL change: synthesis at 7.5 ns
built faster adders.

Attempts
--------

Each was judged by ``signoff run signoff/kauri_trn_133.toml --only slack`` and
``scripts/endpoint_classes.tcl`` on the routed layout.

1. Synthesis and layout at 7.5 ns, nothing else (the clock leaf table left empty,
   since the one of release 1.1 names nets of its own layout). Setup -0.131 ns:
   37 failing endpoints, lane 0 reads (24, -0.131; its macro 0.21 ns behind its
   registers), map bank 1 (1, -0.001), correlator (1, -0.002), normalizer (11,
   -0.088: ``state`` through its decode and the operand mux into the multiplier,
   and the correlator's ``stats_wsum`` across the die into it, both with 0.48 ns of
   clock against them). Shift hold -0.518 ns at slow: rst_n into the pixel reset
   synchronizer, which takes clk through the pixel clock mux at 3.1 ns.
2. With the SRAM clock lead per macro (0.6 ns ahead of the earliest read
   register, bounds 0.2 to 1.2 ns), the read registers moved beside their data
   pins and their nets kept from repair, the normalizer's one-hot operand select,
   and four delay cells ahead of the pixel reset synchronizer. Setup -0.532 ns
   on two endpoints only: rst_n into the pixel reset synchronizer in func, whose
   bound of one core period the four cells overran; shift hold there read +1.494
   (slow) and +0.537 ns (fast). Every SRAM read and every arithmetic endpoint
   passed. Leads on extracted wires 0.282 to 0.646 ns; clk spread 0.545 ns
   (no leaf table yet).
3. Three delay cells (two long, one short) ahead of the pixel reset
   synchronizer, and the clock leaf table generated from attempt 2's layout and
   its sign-off SPEF (179 early leaves). Setup +0.032 ns at 7.5 ns and +0.622 ns
   at 8.333 ns (func slow at 8.333: +0.704 ns), hold +0.009 ns (fast); power at
   the 120 MHz workload 104.25 mW (``--only power``). This is the release 1.2
   layout, commit 1340277; the whole sign-off follows.

After: endpoints of the release 1.2 layout under 0.15 ns at 7.5 ns (slow):

.. code-block:: text

   class                                          endpoints   worst (ns)
   arithmetic normalizer                                2       +0.032
   control (recovery of read registers' resets)        11       +0.049
   port irq                                             1       +0.146
   SRAM read  line_buffer lane 2                        2       +0.148
   failing                                              0
