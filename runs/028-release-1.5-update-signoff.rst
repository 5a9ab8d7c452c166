Run 028: whole sign-off of release 1.5 with the drop fed at the pad straps
==========================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 3bfd86d
on an empty build folder (06:08 to 08:07), then ``make views`` in the same
clone. Since run 026 the RTL and the flow are unchanged, and the final DEF
equals run 026's byte for byte. What changed is the sign-off's VDD and VSS feed
points (at the pad ends of each north and south pad's straps, 16d43f1), the
directed threshold test, which now requires the old value throughout a frame
with a write in it, and the documents. The record wrote the same 17 figures as
run 026, so ``runs/signoff.csv`` is unchanged (db90fb7).

.. code-block:: text

   kauri_trn (120 MHz, extra rules on)
   PASS  crossings 11/11, equiv 6/6, rtl 7/7, bench 12/12, gatesim 14/14, coverage 3/3
   PASS  slack, clocks 16/16, electrical, power 5/5, ir 4/4, goals 4/4
   PASS  lvs 27/27 (2846 s), drc 3/3 (4113 s)
   OPEN  mutants: 25 of 30 caught (1 others proved equivalent), 16 of 20 in control logic
   figures: power_mw=103.61 setup_slack_ns=0.42144 hold_slack_ns=0.005461 synth_cells=44856
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants

   kauri_trn_133 (133 MHz)
   OPEN  bench, gatesim, coverage, mutants: the locked monitor test at 7.5 ns and the runs that stop on it
   figures: power_mw=107.6 setup_slack_ns=0.061254 hold_slack_ns=0.005461
   SIGNOFF OPEN kauri_trn_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Static drop, fed at the pad straps: VDD 3.14 mV, VSS 2.93 mV, AVDD 2.36 mV,
AVSS 2.03 mV. Coverage at 120 MHz: 99.75% of lines, 98.71% of branches.

The project's own checks all passed, each with its bad cases:

.. code-block:: text

   utilization 53.0% (2661581 um2 of cells and macros in 5020835 um2 of core)
   floorplan check: passed
   clock clk registers        7808 pins, insertion 1.604 to 2.466 ns from the pad, spread 0.862 ns
   clock pix_clk registers     257 pins, insertion 1.129 to 1.357 ns from the pad, spread 0.228 ns
   clock tree check: passed
   monitor zone check: passed; analog supply check: passed; pad check: passed
   power sources: the configuration follows the layout
   scan: 8 passed, 0 failed; xcheck passed
   sram clock power: both configurations agree within 1%

``make views``: the twelve timing summaries equal run 026's file for file and
report nothing missed; the IR report reads VDD 3.14 and VSS 2.93 mV, "ir
report: 4 nets, nothing over its limit".

CI (``.ci/run`` with an empty HOME in a clean clone of 3bfd86d, beside run 027)
passed in 43 minutes, with the feed point check's new bad case and the third
directed bad case among its steps.
