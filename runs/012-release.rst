Run 012: the release layout, whole sign-off from a clean checkout, hand-off and release bars
===========================================================================================

What ran
--------

#. ``make signoff SIGNOFF_FLAGS="--record --release"`` in a clean clone of
   commit 405c130 (the clock leaf table that gives its area back). The flow
   built the layout from the RTL, and the sign-off then stopped at once:
   ``SIGNOFF ERROR: CI and releases compare figures with the record; write it
   in a run of your own``. The two runs must be separate.
#. ``make signoff SIGNOFF_FLAGS=--record`` in the same checkout: the layout was
   up to date, so only the sign-off (3,380 s, drc the longest) and the
   project's own checks ran. The final DEF is byte for byte that of the
   checkout in which the ECO was tried.
#. ``make views THREADS=4`` in the same checkout (the hand-off run).
#. ``signoff run signoff/kauri_trn.toml --release --out build/signoff/release``
   in the same checkout, with the record that the second step had written
   (committed with this record). Its verdict is below.

The final stage's ECO: 286 clock leaves delayed, 61 drivers made smaller, 305
cells ahead of drivers, 629 decaps taken out for room, 27.6 um of legalisation
at most; 204 nets routed again, 103 router violations after the first pass and
0 after the second, 3 antenna violations fixed with jumpers.

Sign-off verdict (step 2)
-------------------------

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench 11/11, antenna, grid 15/15,
         parasitics, electrical 19/19, slack 42/42, crossings 11/11, corners 18/18,
         equiv 6/6, coverage 3/3, exceptions 3/3, constrained 19/19, clocks 16/16,
         sdc 22/22, macros 23/23, rtl 7/7, power 5/5, gatesim 12/12, ir 4/4,
         lvs 27/27, routing 6/6, drc 3/3, goals 3/3
   OPEN  mutants      1 of 2 items passed, 1340 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
         pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
   figures: bench_lanes=12 bench_landmark_cycles=1727 bench_latency_cycles=14564 synth_cells=44471
            die_area_um2=8.7255e+06 core_area_um2=5.0208e+06 cell_area_um2=1.0776e+06
            wire_length_um=3.1687e+06 power_mw=124.43 period_ns=8.333 setup_slack_ns=0.2153
            hold_slack_ns=0.016564
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

The six survivors of the draw over all modules are those of runs 010 and 011.
In the control draw, one more mutant was set aside by the rule for RAM pins and
scan mode (98 here, 106 in the scratch run below, none in run 011): whether
that analysis ends inside its limit varies from run to run. A scratch run of
the mutant check alone with ``patience = 16`` in place of 4 (not committed) left
the same six survivors: the logs show the proofs and the set-aside analysis
stopping at 19 s of CPU time whatever the patience.

The project's own checks (step 2)
---------------------------------

.. code-block:: text

   utilization 54.0% (2709764 um2 of cells and macros in 5020835 um2 of core)
   floorplan check: passed
   clock clk registers                7622 pins, rise edge, insertion 1.902 to 2.352 ns from the pad, spread 0.450 ns
   clock pix_clk registers             257 pins, rise edge, insertion 1.111 to 1.317 ns from the pad, spread 0.206 ns
   clock pix_clk capture cluster        11 pins, fall edge, insertion 2.470 to 2.473 ns from the pad, spread 0.002 ns
   clock mon_clk monitor interface      25 pins, fall edge, insertion 2.879 to 2.894 ns from the pad, spread 0.014 ns
   clock res_phase_clk result port registers    12 pins, rise edge, insertion 3.407 to 3.410 ns from the pad, spread 0.003 ns
   clock tree check: passed
   monitor at (2560.32 355.32) to (2760.32 505.32), 235964 cells and 1140039 wire segments looked at
   monitor zone check: passed
   AVDD: static drop 2.36 mV over 5 pins, limit 24 mV
   AVSS: static drop 2.03 mV over 5 pins, limit 24 mV
   analog supply check: passed
   pad check: passed
   power sources: the configuration follows the layout
   8 passed, 0 failed                       (scan shift, final netlist)
   xcheck passed

Every bad case of the layout checks failed as it must (a cell in the monitor's
keep-out, heavy clock nets, a 32 mV analog drop), and ``make signoff`` ended
with exit 0.

Hand-off run (step 3)
---------------------

All 20 files of the integration notes' Hand-off table are in
``build/kauri_trn/views/``.

.. code-block:: text

   timing summary: func slow_1p08V_125C, nothing missed
   timing summary: func typ_1p20V_25C, nothing missed
   timing summary: func fast_1p32V_m40C, nothing missed
   timing summary: shift slow_1p08V_125C, nothing missed
   timing summary: shift typ_1p20V_25C, nothing missed
   timing summary: shift fast_1p32V_m40C, nothing missed
   func slow:  setup  0.128  0  u_core.u_correlator.stats_wsq[23]$_DFFE_PP0P_/D
               hold   0.086  0  u_core.u_line_buffer.u_lane_2.u_macro/A_DIN[13]
   func fast:  hold   0.008  0  u_core.u_line_buffer.u_lane_2.u_macro/A_DIN[13]
   shift slow: setup  0.493  0  u_core.u_spi_slave.miso_q$_DFF_NP0_/SCE (from scan_en)
   res_data res_valid res_last     output max  rise res_clk   7.0   7.000   res_data[7]  3.097  10.097   met
   res_phase_clk after res_clk, where both are made                4.619          4.672
   result data after res_clk, both at the pads                     4.199          5.405
   VDD   power   1.2  235922  30  3.97  DECAP_192_3215/VDD  Metal1  1899.37, 1084.26  met
   VSS   ground  0    235910  30  3.78  _37547_/VSS         Metal1  2224.32, 1572.19  met
   AVDD  power   1.2  5       24  2.36  u_monitor/AVDD      Metal1  2570.32, 499.32   met
   AVSS  ground  0    5       24  2.03  u_monitor/AVSS      Metal1  2750.32, 499.32   met
   ir report: 4 nets, nothing over its limit

The summaries time the views' own extraction, which reads setup 0.09 ns and
hold 0.01 ns more pessimistic than the sign-off's.

Release bars (step 4)
---------------------

.. code-block:: text

   PASS  lock, size, placement, structure, bench, antenna, ... (as in step 2), drc, goals
   FAIL  mutants      1 of 2 items passed, 1319 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kauri_trn (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

The release bars turn the open mutant bar into a failure; everything else
passes, and the record check finds all 19 figures as run 012 wrote them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (c894546)
     - Run 011 (e97eee4)
     - Run 012 (405c130)
   * - clk registers, spread (ns, extracted, slow)
     - **0.652**
     - 0.450
     - 0.450
   * - Setup, slow, func / shift (ns)
     - +0.181 / +0.589
     - +0.215 / +0.587
     - +0.215 / +0.588
   * - Hold, fast, func / shift (ns)
     - +0.016 / +0.016
     - +0.024 / +0.017
     - +0.025 / +0.017
   * - Utilization (sign-off)
     - 53.97%
     - **54.01%**
     - 53.97%
   * - Cell area (um2)
     - 1,077,344
     - 1,079,535
     - 1,077,572
   * - Power (mW), of it in the clock network
     - 124.8, 46.7
     - 125.4, 47.3
     - 124.4, 46.4
   * - Static drop VDD, VSS (mV)
     - 3.98, 3.8
     - 4.01, 3.82
     - 3.97, 3.78
   * - Clock slew, worst (ps, typical; limit 150)
     - 130.8
     - 130.8
     - 130.8
   * - Mutants, all / control
     - 24/30, 15/20
     - 24/30, 15/20
     - 24/30, 16/20
   * - DRC, LVS
     - clean, 27/27
     - clean, 27/27
     - clean, 27/27
