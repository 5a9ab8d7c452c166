Run 026: whole sign-off of release 1.5
======================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of fda3ac3
on an empty build folder (00:18 to 02:14): the flow built the chip from the
repaired RTL, whose synthesis netlist and final DEF equal those of run 025's
second layout byte for byte, signed off both grades and ran the project's own
checks. The record is commit db90fb7.

.. code-block:: text

   kauri_trn (120 MHz, extra rules on)
   PASS  crossings 11/11, equiv 6/6, rtl 7/7, bench 12/12, gatesim 14/14, coverage 3/3
   PASS  slack 42/42, clocks 16/16, electrical 19/19, power 5/5, ir 4/4, goals 4/4
   PASS  lvs 27/27 (2560 s), drc 3/3 (4269 s)
   OPEN  mutants: fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: power_mw=103.61 setup_slack_ns=0.42144 hold_slack_ns=0.005461 synth_cells=44856
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants

   kauri_trn_133 (133 MHz)
   OPEN  bench: fail run/test=monitor: ERROR at 30.855 us: supply conversion, monitor_done cleared: irq is 1, expected 0
   OPEN  gatesim 12/14 (the same test, synth and final), coverage, mutants (stop on it)
   figures: power_mw=107.6 setup_slack_ns=0.061254 hold_slack_ns=0.005461
   SIGNOFF OPEN kauri_trn_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The crossings check passed at both grades with the SPI reset's new reason
(scheme other, taken on the reason). Static drop: VDD 3.17 mV, VSS 2.94 mV,
AVDD 2.36 mV, AVSS 2.03 mV. Coverage at 120 MHz: 99.75% of lines, 98.71% of
branches.

The mutant draw moved with the RTL's text. Over all modules 25 of 30 are caught
(release 1.4: 24), and in control logic 16 of 20, with survivors 90, 100, 106
and 108. The locked bench cannot be changed, so the directed tests took the two
that change an output: ``frame_at_reset`` now also raises ``pix_fv`` while the
receiver is still held (survivor 100, ``fv_last`` never reset, accepts that
frame), and ``matcher_reset_fill`` sets the matcher reset at 24 points of a
window fill and counts SRAM accesses while idle (survivor 90 leaves one window
write). ``make directed_selftest`` applies both mutations to copies of the RTL
and requires those tests to fail on them; it is in ``make ci``. Survivors 106
and 108 change no pin or register read (``tb/pending``).

Power against release 1.4 (both by the sign-off's power check at the
workload): 102.69 to 103.61 mW at 120 MHz, 106.58 to 107.6 mW at 133 MHz. The
82 new flops and the delay cells of the final stage ECO are the change; the
breakdown by group was not run again.

The project's own checks all passed, each with its bad cases:

.. code-block:: text

   utilization 53.0% (2661581 um2 of cells and macros in 5020835 um2 of core)
   floorplan check: passed (47 spare groups, 8 chains)
   clock clk registers        7808 pins, insertion 1.604 to 2.466 ns from the pad, spread 0.862 ns
   clock pix_clk registers     257 pins, insertion 1.129 to 1.357 ns from the pad, spread 0.228 ns
   clock pix_clk capture cluster 11 pins, insertion 2.444 to 2.448 ns
   clock res_phase_clk result port registers 12 pins, insertion 3.190 to 3.200 ns
   clock SRAM lead 0.433 to 0.814 ns (bounds 0.20 to 1.20); spare flops 94, worst leaf slew 136.7 ps
   clock tree check: passed
   monitor zone check: passed; analog supply check: passed (AVDD 2.36 mV, AVSS 2.03 mV)
   pad check: passed; power sources: the configuration follows the layout
   scan: 8 passed, 0 failed (1,029 to 1,030 flops a chain, 14 lockup latches)
   xcheck: ID 0x4b540c02, STATUS 0x00000000, 0 unknown output samples; xcheck passed
   sram clock power: both configurations agree within 1%

``make views`` in the same clone wrote the hand-off: the twelve timing
summaries (two grades, two modes, three corners) report nothing missed, and
"ir report: 4 nets, nothing over its limit".

CI (``.ci/run`` with an empty HOME in a clean clone of da9cf29, beside this
run) passed in 48 minutes, the directed tests at both grades' clocks among its
steps. The merges after it add the directed tests of the mutant survivors and
``directed_selftest``, and CI ran again on the release's last code commit.

Not run: the release runs (``--release``).
