Run 016: whole sign-off of the release 1.2 layout at both grades, release runs and hand-off
=========================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone on this
machine. The clone at 1340277 built the layout (``make gds``, about 8 minutes);
its final DEF equals byte for byte that of the working build judged in runs/015.
The 120 MHz grade was signed off from a3ec39d (the same layout; the later commits
change configurations and documents). The first 133 MHz run ended SIGNOFF FAIL
on gate simulation, coverage and the mutant check, each stopped by the locked
monitor test at 7.5 ns; they were listed in ``tb/pending`` and the 133 MHz grade
was signed off again from 1d80adf with ``--record``. The record is commit
90164ff. The release runs used the clean clone at 90164ff.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN kauri_trn_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL kauri_trn_133 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF FAIL kauri_trn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults     (--release)

Report lines
------------

.. code-block:: text

   kauri_trn      figures: power_mw=104.25 period_ns=8.333 setup_slack_ns=0.62184 hold_slack_ns=0.00906 bench_latency_cycles=14564 landmark_lane_cycles=20724 cell_area_um2=1.0304e+06
   kauri_trn_133  figures: power_mw=107.92 period_ns=7.5 setup_slack_ns=0.032037 hold_slack_ns=0.00906 bench_latency_cycles=14561 landmark_lane_cycles=20724
   kauri_trn_133  fail run/test=monitor: BENCH FAIL, after: ERROR at 30.855 us: supply conversion, monitor_done cleared: irq is 1, expected 0
   kauri_trn_133  fail synth/test=monitor, final/test=monitor: fails from seed1, seed2, seed3, ones (the same first error)
   both           ir drop/VDD 4.93 mV (120) and 5.36 mV (133); drop/VSS 2.91 and 3.07 mV; AVDD 2.36 mV; AVSS 2.03 mV
   both           clocks slew/func/typ_1p20V_25C 138.61 ps (at most 150); port_skew/shift/slow_1p08V_125C/clk 1.1202 ns (at most 1.2)
   kauri_trn      mutants: 24 of 30 caught (1 others proved equivalent); survivors 0, 4, 18, 19, 20, 24 and control 90, 104, 106, 108
   both           lvs 27 of 27; drc 3 of 3 (591 KLayout rules, density); routing 0 of 60965 signal nets open

Worst paths
-----------

The worst setup and hold path of each mode at slow and fast, from each run's
timing reports, by ``scripts/worst_paths.py`` (start, end, slack in ns, and the
three largest stage delays of the data path):

.. code-block:: text

   120 MHz grade
      func  fast_1p32V_m40C  setup  +0.622  pix_data[1]
                                    -> u_core.u_pixel_rx.capture_data[1]$_DFF_NP0_
                                       largest stages: u_pad_pix_data_1/p2c sg13g2_IOPadIn 0.262, rebuffer1944/Y sg13g2_inv_1 0.051, load_slew12037/X sg13g2_buf_1 0.051
      func  fast_1p32V_m40C  hold   +0.009  u_core.u_line_buffer.write_col[4]$_DFF_PP0_
                                    -> u_core.u_line_buffer.u_lane_3.u_macro
                                       largest stages: u_core.u_line_buffer.write_col[4]$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.142, rebuffer2400/X sg13g2_buf_4 0.088, u_core.u_line_buffer.u_lane_3.u_macro/A_ADDR[4] RM_IHPSG13_2P_512x32_c2_bm_bist 0.009
      func  slow_1p08V_125C  setup  +0.704  u_core.u_regfile.irq$_DFF_PP0_
                                    -> irq
                                       largest stages: u_pad_irq/pad sg13g2_IOPadOut16mA 3.140, u_core.u_regfile.irq$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.320, rebuffer1979/Y sg13g2_inv_2 0.088
      func  slow_1p08V_125C  hold   +0.046  u_core.u_line_buffer.write_col[4]$_DFF_PP0_
                                    -> u_core.u_line_buffer.u_lane_3.u_macro
                                       largest stages: u_core.u_line_buffer.write_col[4]$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.347, rebuffer2400/X sg13g2_buf_4 0.237, u_core.u_line_buffer.u_lane_3.u_macro/A_ADDR[4] RM_IHPSG13_2P_512x32_c2_bm_bist 0.011
      shift fast_1p32V_m40C  setup  +4.270  u_core.u_spi_slave.miso_q$_DFF_NP0_
                                    -> spi_miso
                                       largest stages: u_pad_spi_miso/pad sg13g2_IOPadOut16mA 1.506, u_core.u_spi_slave.miso_q$_DFF_NP0_/Q sg13g2_sdfrbpq_2 0.161, rebuffer1976/Y sg13g2_inv_4 0.064
      shift fast_1p32V_m40C  hold   +0.009  u_core.u_spi_slave.request_hold_data[23]$_DFFE_PP0P_
                                    -> u_core.u_regfile.g_shadow[8].word[23]$_DFF_PP0_
                                       largest stages: u_core.u_spi_slave.request_hold_data[23]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1 0.180, hold4934/X sg13g2_buf_1 0.065, fanout12224/X sg13g2_buf_1 0.048
      shift slow_1p08V_125C  setup  +0.670  scan_en
                                    -> u_core.u_spi_slave.miso_q$_DFF_NP0_
                                       largest stages: hold4586/X sg13g2_dlygate4sd3_1 0.717, hold4589/X sg13g2_dlygate4sd3_1 0.634, hold4590/X sg13g2_dlygate4sd3_1 0.630
      shift slow_1p08V_125C  hold   +0.046  u_core.u_line_buffer.write_col[4]$_DFF_PP0_
                                    -> u_core.u_line_buffer.u_lane_3.u_macro
                                       largest stages: u_core.u_line_buffer.write_col[4]$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.347, rebuffer2400/X sg13g2_buf_4 0.237, u_core.u_line_buffer.u_lane_3.u_macro/A_ADDR[4] RM_IHPSG13_2P_512x32_c2_bm_bist 0.011
   
   133 MHz grade
      func  fast_1p32V_m40C  setup  +0.622  pix_data[1]
                                    -> u_core.u_pixel_rx.capture_data[1]$_DFF_NP0_
                                       largest stages: u_pad_pix_data_1/p2c sg13g2_IOPadIn 0.262, rebuffer1944/Y sg13g2_inv_1 0.051, load_slew12037/X sg13g2_buf_1 0.051
      func  fast_1p32V_m40C  hold   +0.009  u_core.u_line_buffer.write_col[4]$_DFF_PP0_
                                    -> u_core.u_line_buffer.u_lane_3.u_macro
                                       largest stages: u_core.u_line_buffer.write_col[4]$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.142, rebuffer2400/X sg13g2_buf_4 0.088, u_core.u_line_buffer.u_lane_3.u_macro/A_ADDR[4] RM_IHPSG13_2P_512x32_c2_bm_bist 0.009
      func  slow_1p08V_125C  setup  +0.032  u_core.u_normalizer.product[3]$_DFFE_PP0P_
                                    -> u_core.u_normalizer.window_variance[31]$_DFFE_PP0P_
                                       largest stages: _68251_/Y sg13g2_nor2_1 0.633, u_core.u_normalizer.product[3]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1 0.342, _68498_/X sg13g2_xor2_1 0.316
      func  slow_1p08V_125C  hold   +0.046  u_core.u_line_buffer.write_col[4]$_DFF_PP0_
                                    -> u_core.u_line_buffer.u_lane_3.u_macro
                                       largest stages: u_core.u_line_buffer.write_col[4]$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.347, rebuffer2400/X sg13g2_buf_4 0.237, u_core.u_line_buffer.u_lane_3.u_macro/A_ADDR[4] RM_IHPSG13_2P_512x32_c2_bm_bist 0.011
      shift fast_1p32V_m40C  setup  +4.270  u_core.u_spi_slave.miso_q$_DFF_NP0_
                                    -> spi_miso
                                       largest stages: u_pad_spi_miso/pad sg13g2_IOPadOut16mA 1.506, u_core.u_spi_slave.miso_q$_DFF_NP0_/Q sg13g2_sdfrbpq_2 0.161, rebuffer1976/Y sg13g2_inv_4 0.064
      shift fast_1p32V_m40C  hold   +0.009  u_core.u_spi_slave.request_hold_data[23]$_DFFE_PP0P_
                                    -> u_core.u_regfile.g_shadow[8].word[23]$_DFF_PP0_
                                       largest stages: u_core.u_spi_slave.request_hold_data[23]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1 0.180, hold4934/X sg13g2_buf_1 0.065, fanout12224/X sg13g2_buf_1 0.048
      shift slow_1p08V_125C  setup  +0.670  scan_en
                                    -> u_core.u_spi_slave.miso_q$_DFF_NP0_
                                       largest stages: hold4586/X sg13g2_dlygate4sd3_1 0.717, hold4589/X sg13g2_dlygate4sd3_1 0.634, hold4590/X sg13g2_dlygate4sd3_1 0.630
      shift slow_1p08V_125C  hold   +0.046  u_core.u_line_buffer.write_col[4]$_DFF_PP0_
                                    -> u_core.u_line_buffer.u_lane_3.u_macro
                                       largest stages: u_core.u_line_buffer.write_col[4]$_DFF_PP0_/Q sg13g2_sdfrbpq_1 0.347, rebuffer2400/X sg13g2_buf_4 0.237, u_core.u_line_buffer.u_lane_3.u_macro/A_ADDR[4] RM_IHPSG13_2P_512x32_c2_bm_bist 0.011
At 7.5 ns the worst setup path is the normalizer's subtract after the product
(+0.032 ns); the SRAM reads start at +0.148 ns (line buffer lane 2). Hold binds
on an SRAM address input of line buffer lane 3 (+0.009 ns at fast) in func and
on a shift path into the regfile's shadow word (+0.009 ns) in shift.

Project checks on the layout
----------------------------

.. code-block:: text

   utilization 53.0% (2662553 um2 of cells and macros in 5020835 um2 of core)
   scan chains: 8, lengths 1009 1008 1007 1008 1010 1011 1008 1009
   floorplan check: passed
   clock clk registers                7631 pins, rise edge, insertion 1.977 to 2.428 ns from the pad, spread 0.451 ns
   clock res_phase_clk result port registers    12 pins, rise edge, insertion 3.377 to 3.385 ns from the pad, spread 0.008 ns
   clock mon_clk monitor interface      25 pins, fall edge, insertion 2.999 to 3.004 ns from the pad, spread 0.005 ns
   clock SRAM lead u_core.u_line_buffer.u_lane_2.u_macro         0.282 ns (the least of the twelve)
   clock SRAM lead u_core.u_window_store.u_buffer_1.u_macro      0.646 ns (the most)
   clock tree check: passed
   monitor zone check: passed
   analog supply check: passed
   pad check: passed
   8 passed, 0 failed   (scan shift, every chain)
   xcheck passed
   every bad case of the layout checks failed as it must

Hand-off
--------

``make views`` in the clone at 95c7cb4 (views extracted in openroad as the
sign-off extracts): 29 files; all twelve timing summaries (two grades, two
modes, three corners) "nothing missed"; "ir report: 4 nets, nothing over its
limit". Functional mode, slow: setup +0.703 ns (120) and +0.031 ns (133), hold
+0.046 ns; fast: hold +0.010 ns.

Power at the workload, by ``scripts/power_breakdown.tcl`` on each grade's run
(release 1.1 from runs/014):

.. code-block:: text

   group (mW)         release 1.1   1.2 at 120 MHz   1.2 at 133 MHz
   clock gates             4.783         4.674          5.174    (1,866 cells)
   clock tree             13.928        13.596         15.039    (1,120 cells)
   clock balance           5.756         7.370          8.180    (2,247 cells; 1,780 in release 1.1)
   clock leaf eco          0.119         0.431          0.479    (179 cells; 50 in release 1.1)
   register clock         13.941        14.019         15.214
   sram                   15.986        15.969         15.053
   pads                   37.078        37.057         37.538
   data logic              7.261         7.400          7.509
   leakage                 3.734         3.734          3.734
   total                 102.586       104.251        107.922
   clock network          24.586        26.071         28.872

The clock network grows with the clock rate (by 2.8 mW at 133 MHz). The SRAMs'
figure falls by 0.9 mW at 133 MHz; the cause was not looked into.

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a clean clone of 90164ff: "ci: every step
passed", exit 0 (16 minutes on this machine, beside the 120 MHz release run).
