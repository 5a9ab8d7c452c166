Run 021: power levers at the tree stage, and the first routed layout of the new tree
====================================================================================

Release 1.3 drew 110.47 mW at the 120 MHz workload against the 105 mW budget
(run 019). Each lever of the power plan was measured at the tree stage of the
new base's placement (the release 1.3 RTL in ``rtl/``, no spare cells yet),
before the tree was rebuilt. Each trial ran the flow's tree and balance
scripts, with its settings changed, on ``3_place.def`` in a folder of its own,
and ``scripts/power_breakdown.tcl`` on the balanced tree's DEF with wires
estimated from placement and the activity of run 019's 120 MHz sign-off. The
SRAM row leaves out the line buffer correction (6.2 mW), which no lever
changes.

.. code-block:: text

   trial                                  clk registers (est.)      balance   total (mW)
   release 1.3's tree scripts             2.643 to 3.062, mean 2.793  2,189   105.89  (balance 7.11, tree 13.73, gates 5.01)
   gate copies of up to 8 (1,791)         -                           -       105.13
   leaf derate 1.0 (sg13g2_buf_2 leaves)  -                           2,169   103.99  (tree 12.10)
   clk window 0.6 ns, res_phase mux A1    2.278 to 3.034, mean 2.606     58    99.53
     0.8 ns early
   clk window 0.8 ns, the same            2.137 to 3.034, mean 2.605     33    99.34
   window 0.6 ns and derate 1.0 (chosen)  2.303 to 3.098, mean 2.627    109    97.76  (balance 0.42, tree 12.46, gates 4.94)
   the same with gate copies of 8         2.282 to 3.056, mean 2.629    106    97.79

The balance cells (7.1 mW) were the large lever, and the window that the plan
derives (Power plan) lets the tree keep its own spread: with 0.6 ns only 41
clk leaves needed delay. Smaller leaf buffers gave 1.9 mW alone and 1.6 mW on
top of the window. Gate copies of eight gave 0.76 mW alone and nothing on top,
so the copies stay at six. The SRAM accesses were read from the Liberty views
and the bench: a macro with its enable low draws nothing, and the probes hold
the reads to the workload's counts, so there was nothing to take.

The repair stage (``flow/cts.tcl``, then ``flow/shift_hold.tcl``) on three of
the trees, worst of both corners on estimated wires:

.. code-block:: text

   tree                     func setup / hold    hold buffers func + shift   power after repair
   release 1.3's scripts    -0.042 / -0.418      177 + 331 = 508              105.90 mW
   window 0.6 ns            -0.042 / -0.240      433 + 281 = 714              -
   window 0.8 ns            -0.042 / -0.240      428 + 253 = 681              -
   chosen                   -0.042 / -0.234      455 + 312 = 767               97.72 mW

The setup miss is the irq port in every tree; the func hold miss is one scan
input, ``u_core.u_warp.ny_operand[22]/SCD``, in every tree, which the routing
stage's repair clears.

First routed layout
-------------------

Commit 6c5a19c (the chosen tree, no spare cells, the old fill and pad
straps), built with ``make final`` and judged by ``signoff run --only
parasitics,slack,clocks,power,electrical`` at both grades from a copy:

.. code-block:: text

   PASS  parasitics 3/3, electrical 19/19, clocks 16/16, power 5/5
   FAIL  slack 40/42: hold/func/fast -0.005636 ns, pixel_data[7] to u_map_store.u_bank_2 A_DIN[7]
   figures: power_mw=101.16 setup_slack_ns=0.64499 (8.333 ns), 0.038929 (7.5 ns)

The project's clock tree check on that extraction read a clk spread of
0.791 ns, the result port registers at 3.661 ns (over 3.5) and three SRAM
leads under 0.2 ns (0.117, 0.172 and 0.174 ns), so the SRAM lead on estimates
went from 0.6 to 0.8 ns and the res_phase_clk sampler from 0.7 to 1.0 ns
early. The shift port window passed at both grades. Setup at 7.5 ns read
+0.039 ns against release 1.2's +0.032 ns with a 0.45 ns spread.

Not measured: the gate copies at other spans, and the hold buffers' own power
apart from the data logic row (9.50 mW before the chosen tree's repair, 9.41
after).
