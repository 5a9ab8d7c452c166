Run 019: whole sign-off of the release 1.3 ECO layout at both grades
===================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 89966f2
on this machine: the frozen database rebuilt from the committed files (its DEF
again equal byte for byte to release 1.2's, runs/017), the ECO stage on it, the
ECO GDS and the synthesis of the patched RTL, then ``signoff/kauri_trn_eco.toml``
(120 MHz, with the kit's extra design rules) and ``kauri_trn_133_eco.toml``
(133 MHz), one after the other, and the project's own checks on the ECO layout.
The clone's ECO DEF, netlist and chain list equal those of the working build
byte for byte. ``make eco-views`` ran in the same clone after the 120 MHz run.
The record is commit 736336b.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN kauri_trn_eco (not signed off): 27 passed; open: mutants, drc, goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN kauri_trn_133_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Report lines
------------

.. code-block:: text

   kauri_trn_eco      figures: power_mw=110.47 period_ns=8.333 setup_slack_ns=0.62184 hold_slack_ns=0.008962 bench_latency_cycles=14564 landmark_lane_cycles=20724 cells_added=7 cells_moved=0 nets_rerouted=20
   kauri_trn_133_eco  figures: power_mw=115.19 period_ns=7.5 setup_slack_ns=0.032037 hold_slack_ns=0.008962 bench_latency_cycles=14561 landmark_lane_cycles=20724
   kauri_trn_eco      PASS  frozen  7 of 7 items passed (clock_tree: frozen.except allows 1 changes)
   kauri_trn_eco      PASS  equiv 6 of 6, rtl 7 of 7 (not a full proof: 329 of 27447 compare points rest on 20000 random cycles, the correlator's products, as in release 1.2)
   kauri_trn_eco      OPEN  drc  3 of 5: ran 863 KLayout rules, density; rule/GFil.j 92676, rule/Slt.c.TM2 23 (both listed)
   kauri_trn_eco      OPEN  goals  7 of 8: power_mw 110.47 (at most 105, listed); cells_moved 0, cells_added 7, cells_removed 0, nets_rerouted 20
   kauri_trn_eco      OPEN  mutants: 24 of 30 caught (1 others proved equivalent); survivors 0, 4, 18, 19, 20, 24 and control 90, 98, 104, 108
   kauri_trn_eco      coverage 99.752 % of lines (1611 of 1615), branches 98.69 %
   kauri_trn_eco      ir drop/VDD 5.13 mV, drop/VSS 3.19 mV, drop/AVDD 2.36 mV, drop/AVSS 2.03 mV
   kauri_trn_133_eco  ir drop/VDD 5.59 mV, drop/VSS 3.38 mV, drop/AVDD 2.36 mV, drop/AVSS 2.03 mV; drc 3 of 3 (the main deck and density); bench, gatesim, coverage and mutants open on the locked monitor test at 7.5 ns (ERROR at 30.855 us, listed)
   both               lvs 27 of 27; routing 0 of 60972 signal nets open, 0 violations; clocks slew 138.607 ps (at most 150)

Worst paths
-----------

The worst path of each mode and corner (``scripts/worst_paths.py``) is the one
of release 1.2 at both grades: the ECO's paths have 2.4 ns and more of setup
slack at 7.5 ns (plan, Release 1.3). At 120 MHz:

.. code-block:: text

   func  fast   setup +0.622  pix_data[1] -> u_core.u_pixel_rx.capture_data[1]$_DFF_NP0_
   func  fast   hold  +0.009  u_core.u_line_buffer.write_col[4]$_DFF_PP0_ -> u_core.u_line_buffer.u_lane_3.u_macro
   func  slow   setup +0.704  u_core.u_regfile.irq$_DFF_PP0_ -> irq
   shift fast   hold  +0.009  u_core.u_spi_slave.request_hold_data[23]$_DFFE_PP0P_ -> u_core.u_regfile.g_shadow[8].word[23]$_DFF_PP0_
   shift slow   setup +0.670  scan_en -> u_core.u_spi_slave.miso_q$_DFF_NP0_

At 133 MHz the same, but for setup at slow in functional mode:

.. code-block:: text

   func  slow   setup +0.032  u_core.u_normalizer.product[3]$_DFFE_PP0P_ -> u_core.u_normalizer.window_variance[31]$_DFFE_PP0P_

Power
-----

The SRAM figures of release 1.2 were low. The sign-off's power analysis weighs
each Liberty condition on an SRAM clock pin by the product of the duties of the
pins that it names. The line buffer wrapper ties MEN to WEN on the write port
and MEN to REN on the read port, so an access of duty d was weighed d * d. In
release 1.2's runs each line buffer macro read 2.69 mW at 120 MHz where its
counted accesses (524,288 reads and 131,072 writes in the workload, as the
interface specification gives) make 4.25 mW, and at 133 MHz the workload runs
at about the same time in ns with duties of 0.687 in place of 0.760, so the
product fell further: 2.45 mW against 4.27 mW. That is the whole of the 0.9 mW
by which the SRAMs read lower at 133 MHz than at 120 MHz; the activity window
(the whole run at both grades, 5.750 and 5.726 ms), the clock pins (689,999 and
763,482 edges) and the access counts are as they should be. The map banks,
template store and window buffers have MEN and WEN on separate nets, and their
figures move by 0.08 mW in all, which was left as it is.

The ECO configurations add the difference to each line buffer macro
(``power.macro_mw``: 1.5528 mW at 120 MHz, 1.8158 mW at 133 MHz), as
``scripts/sram_clock_power.py`` computes it from the run's activity and the
macro's power view; ``make sram_power_check`` holds each configuration to its
run within 1%, and fails the 120 MHz figure against the 133 MHz run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - 
     - 120 MHz, release 1.2
     - 120 MHz, release 1.3
     - 133 MHz, release 1.2
     - 133 MHz, release 1.3
   * - Power at the workload (mW)
     - 104.25
     - 110.47
     - 107.92
     - 115.19
   * - Macros, the monitor's 3.6 mW among them (mW)
     - 19.57
     - 25.78
     - 18.66
     - 25.92
   * - Clock network (mW)
     - 26.07
     - 26.08
     - 28.87
     - 28.88

110.47 mW misses the 105 mW goal at 120 MHz, which the 120 MHz configuration
now judges (``tb/pending``). The seven cells of the ECO add 0.005 mW to the
clock network; the rest of the rise is the SRAM accesses that release 1.2
left out.

Own checks
----------

``make eco-layout-checks`` in the clone, on the ECO layout and its sign-off run,
each check with its bad case rejected (the bad cases' own FAIL lines are left
out here):

.. code-block:: text

   utilization 53.0% (2662682 um2 of cells and macros in 5020835 um2 of core)
   scan chains: 8, lengths 1009 1008 1008 1008 1010 1011 1008 1009
   floorplan check: passed
   clock clk registers                7632 pins, rise edge, insertion 1.977 to 2.428 ns from the pad, spread 0.451 ns
   clock res_phase_clk result port registers    12 pins, rise edge, insertion 3.377 to 3.385 ns from the pad, spread 0.008 ns
   clock SRAM lead ... 0.282 ns (line buffer lane 2) to 0.646 ns (window buffer 1), bounds 0.20 to 1.20
   clock tree check: passed
   monitor zone check: passed
   analog supply check: passed
   pad check: passed
   power sources: the configuration follows the layout
   chain 2: 1008 flops, 5 falling, 0 latches, latency expected 1007 measured 1007, ...: PASS
   8 passed, 0 failed                                            (scan shift, 14 lockup latches in all)
   ID 0x4b540c02, STATUS 0x00000000, 477 res_clk edges, 0 unknown output samples, 0 idle value errors
   xcheck passed
   sram clock power: signoff/kauri_trn_eco.toml agrees within 1%
   sram clock power: signoff/kauri_trn_133_eco.toml agrees within 1%

The clock tree reads as release 1.2's: the new register adds a third sink to a
leaf that drove two, and no arrival of the figures above moves.

Release runs
------------

``signoff run ... --release`` in run 019's clean clone, whose
``runs/signoff.csv`` is that of the record commit 736336b:

.. code-block:: text

   SIGNOFF FAIL kauri_trn_eco (not signed off): 28 passed; failed: mutants, drc, goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL kauri_trn_133_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
   both: PASS record 19 of 19 items

Each fails on the listed items alone. At 120 MHz the release leaves out the
kit's extra rules, as it does for a design of over 10,000 cells, so the main
deck with density passes and the two rows of the extra rules have nothing
under them ("nothing fails under the pending row kauri_trn_eco:drc:rule/GFil.j:
remove the row"); they stand for the one run with the extra rules.
