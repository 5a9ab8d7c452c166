Run 011: clock leaf ECO from extracted arrivals, and the whole sign-off from a clean checkout
============================================================================================

Why
---

On the sign-off's extracted wires of run 010 the registers of clk spread by
0.652 ns (1.700 ns at ``u_core.u_correlator.fire_pass_2[0]`` to 2.352 ns at
``u_core.u_correlator.bank_difference_square[40]``), against 0.5 ns. The
balance of the clock tree stage works from placement estimates, on which the
same layout spreads 0.42 ns. The ECO on the routed database corrects the leaves
from the extracted arrivals instead (plan, Clock trees).

What ran
--------

#. ``scripts/clock_leaf_eco.tcl`` on run 010's ``6_final.def`` and the sign-off's
   SPEF of it, slow first and then fast, each corner in a session of its own.
   Window from 1.902 ns (the latest register, 2.352 ns, less 0.45 ns). Of 2,209
   leaves, 286 were early; each got one ``sg13g2_buf_1`` ahead of its driver,
   and 16 more buffers went in on later passes, where the first chains had taken
   load off a parent net and made siblings earlier (4 passes, 302 cells). The
   fast pass cut no chain back for hold. A fresh session with the table in
   place read, at slow: clk registers 1.902 to 2.352 ns, spread 0.450 ns, setup
   +0.19 ns, hold +0.08 ns.
#. The final stage's ECO applied ``flow/clock_leaf_delays.txt`` (commit
   8a735a9). It took out 616 decaps next to the drivers for room, and only the
   ECO's own cells moved in legalisation (27.6 um at most). The incremental
   route rebuilt 143 nets: 84 violations after the first pass, 0 after the
   second, and 2 antenna violations fixed with jumpers.
#. ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e97eee4,
   from the RTL on 8 threads: the flow to GDS in about 25 minutes, the sign-off
   in 4,026 s (drc the longest). The routed and final DEFs are byte for byte
   those of the checkout in which the ECO was tried.

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench 11/11, antenna, parasitics,
         grid 15/15, electrical 19/19, slack 42/42, crossings 11/11, equiv 6/6,
         corners 18/18, coverage 3/3, macros 23/23, exceptions 3/3, constrained 19/19,
         clocks 16/16, sdc 22/22, rtl 7/7, power 5/5, gatesim 12/12, ir 4/4,
         lvs 27/27, routing 6/6, drc 3/3, goals 3/3
   OPEN  mutants      1 of 2 items passed, 1356 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   figures: bench_lanes=12 bench_landmark_cycles=1727 bench_latency_cycles=14564 synth_cells=44471
            die_area_um2=8.7255e+06 core_area_um2=5.0208e+06 cell_area_um2=1.0795e+06
            wire_length_um=3.1693e+06 power_mw=125.43 period_ns=8.333 setup_slack_ns=0.21529
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

The mutant bar is the one open item of the sign-off. ``runs/signoff.csv`` is
written by this run.

The project's own checks
------------------------

.. code-block:: text

   utilization 54.0% (2711727 um2 of cells and macros in 5020835 um2 of core)
   FAIL: utilization 54.0% is outside 53% +1 -1 points
   clock clk registers                7622 pins, rise edge, insertion 1.902 to 2.352 ns from the pad, spread 0.450 ns
   clock pix_clk registers             257 pins, rise edge, insertion 1.111 to 1.317 ns from the pad, spread 0.206 ns
   clock pix_clk capture cluster        11 pins, fall edge, insertion 2.470 to 2.473 ns from the pad, spread 0.002 ns
   clock mon_clk monitor interface      25 pins, fall edge, insertion 2.879 to 2.894 ns from the pad, spread 0.014 ns
   clock res_phase_clk result port registers    12 pins, rise edge, insertion 3.407 to 3.410 ns from the pad, spread 0.003 ns
   clock tree check: passed
   monitor zone check: passed
   AVDD: static drop 2.36 mV over 5 pins, limit 24 mV
   AVSS: static drop 2.03 mV over 5 pins, limit 24 mV
   analog supply check: passed
   pad check: passed
   power sources: the configuration follows the layout
   8 passed, 0 failed                       (scan shift, final netlist)
   xcheck passed

``make signoff`` stopped its layout checks at the floorplan check, so the other
layout checks and their bad cases were run after it by ``make -k layout_checks
layout_checks_selftest`` in the same checkout; each bad case failed as it must.

The floorplan check fails: the 302 buffers (2,192 um2) took utilization from
53.97% to 54.0095% (the sign-off's ``utilisation_pct``), 0.0095 points over the
one-point bar. The ECO of run 012 gives area back by making buffer drivers of
early leaves smaller where that suffices.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (c894546)
     - Run 011 (e97eee4)
   * - clk registers, insertion and spread (ns, extracted, slow)
     - 1.700 to 2.352, **0.652**
     - 1.902 to 2.352, 0.450
   * - Earliest clk register
     - ``u_core.u_correlator.fire_pass_2[0]``
     - ``u_core.u_result_tx.entry_3[13]``
   * - Latest clk register
     - ``u_core.u_correlator.bank_difference_square[40]``
     - the same
   * - Setup, slow, func / shift (ns)
     - +0.181 / +0.589
     - +0.215 / +0.587
   * - Hold, fast, func / shift (ns)
     - +0.016 / +0.016
     - +0.024 / +0.017
   * - Power (mW), of it in the clock network
     - 124.8, 46.7
     - 125.4, 47.3
   * - Static drop VDD (mV)
     - 4.0
     - 4.0
   * - Utilization (sign-off)
     - 53.97%
     - **54.01%**
   * - Clock slew, worst (ps, typical)
     - 130.8
     - 130.8 (limit 150)
   * - DRC, LVS
     - clean, 27/27
     - clean, 27/27

Hand-off run
------------

``make views THREADS=8`` in the same checkout, fast-forwarded to ca7c5b1 (the
hand-off clock tree report then reads the sign-off's slow SPEF; nothing ahead
of the views changed, so the layout was not rebuilt). It wrote all 20 files of
the integration notes' Hand-off table into ``build/kauri_trn/views/``:
``kauri_trn.gds`` (154 MB), ``kauri_trn.lef``, ``kauri_trn.v``, Liberty and SPEF
at slow, typical and fast, the two SDCs, the pad list, six timing summaries, the
clock tree report and the IR report. Excerpts:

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

   pix_data pix_fv pix_lv map_sel  input max   rise pix_clk   4.5   4.500   pix_data[1]  1.221   5.721   met
   res_data res_valid res_last     output max  rise res_clk   7.0   7.000   res_data[7]  3.098  10.098   met
   res_data res_valid res_last     output min  rise res_clk  -1.5  -1.500   res_last     1.986  -3.486   met
   spi_miso                        output max  rise spi_sclk  12   12.000   spi_miso     5.765  17.765   met

   res_phase_clk after res_clk, where both are made                4.619          4.672
   result data after res_clk, both at the pads                     4.199          5.405

   VDD   power   1.2  235735  30  4.01  DECAP_192_3215/VDD  Metal1  1899.37, 1084.26  met
   VSS   ground  0    235723  30  3.82  _37547_/VSS         Metal1  2224.32, 1572.19  met
   AVDD  power   1.2  5       24  2.36  u_monitor/AVDD      Metal1  2570.32, 499.32   met
   AVSS  ground  0    5       24  2.03  u_monitor/AVSS      Metal1  2750.32, 499.32   met
   Largest current of a strap segment: AVDD 3.00 mA, AVSS 3.00 mA.
   ir report: 4 nets, nothing over its limit

The summaries time the views' own extraction (the flow's rules, capacitance
scaled by 1.12 and 0.88 at slow and fast), which reads setup 0.09 ns and hold
0.01 ns more pessimistic than the sign-off's. Quoting the same layout, the
result data leave the pads 4.2 to 5.4 ns after res_clk at slow, against a
quarter period of 4.17 ns: this is the routed layout's figure of the
res_phase_clk phase.
