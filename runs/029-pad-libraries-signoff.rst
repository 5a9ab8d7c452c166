Run 029: pads at the core's own supply, analog landing cuts, whole sign-off
==========================================================================

Two faults of release 1.5's layout that its sign-off did not show, their
repairs, and the whole sign-off of the rebuilt layout (``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 46fa1d0, 10:15 to
12:42, then ``make views`` in the same clone).

Liberty defined twice
---------------------

Every corner of the sign-off read each pad cell from two libraries and the
analog pad from two. The corners' ``extra_lib`` gave the kit's pad library at
the core's supply (1.08, 1.2, 1.32 V), and the ``sg13g2_io`` macro entry, with
no ``lib`` of its own, took the platform's pad libraries by role, of which the
last by name are those for a 1.35, 1.5 and 1.65 V core. The layout's corners
read the same two, in that order, so the arcs timed everywhere were the ones at
the higher core supply. The analog pad was in the kit's library and in the
project's own view.

The sign-off's ``sg13g2_io`` entry now names the platform's libraries at the
core's own supply, which are the kit's without the analog pad, the corners carry
no extra library, and the layout and synthesis read the same files.
``scripts/check_liberty_once.py`` reads every timing session's library list and
fails on a cell defined twice: 8 libraries and 104 cells at each corner and
mode of both grades, each defined once (``make check_liberty_signoff``, this
run); its bad case, the old list, gives 15 cells defined twice.

At 1.08 V the output pads are about 0.4 ns slower at slow. The first rebuild
read irq at -0.348 ns at 7.5 ns (``u_core.u_regfile.irq`` to ``irq``: clock at
the register 1.311 ns, pad 3.567 ns into 5 pF, 2.25 ns outside). The irq
register now hangs on the clock pad's own net, ahead of the tree's first
buffer, and its clock arrives at 0.94 ns from the clock's source (0.64 ns after
the pad, where the other clk registers take 1.66 to 2.52 ns).

Via2 spacing at the analog pads
-------------------------------

Each analog pad's landing had its Via2 to TopVia1 arrays start 0.05 um above
the pad cell's top edge, and the pad's own Via2 array reaches to 0.05 um below
it: 0.195 um from cut to cut, against 0.22 um (V2.b) and 0.29 um in arrays
(V2.b1). The sign-off's DRC keeps the metal of the kit's black-box cells near
the layout, not their cuts, so it passed. The landing's cut arrays now start
0.5 um above the edge.

The kit's decks on a window of the four analog pads and the monitor's straps
(2470 to 2850 um by 130 to 560 um, cut with KLayout's clip, then
``run_drc.py --topcell=window --mp=2 --no_density``, main and extra rules):

.. list-table::
   :header-rows: 1

   * - Markers
     - Release 1.5 layout
     - This layout
   * - V2.b (main deck)
     - 192
     - 0
   * - V2.b1 (extra rules)
     - 303
     - 0
   * - Pad.fR (bond pad against its I/O cell, which the sign-off notes)
     - 64
     - 64
   * - Others: in cells that the clip cut, at the window's edge, or Pad.d1R
       (6), which needs the chip's edge that the window lacks; none of them is
       in the whole-GDS runs below
     - identical
     - identical

On this layout's whole GDS the main deck (``--no_density
--disable_extra_rules --mp=6``, 72 minutes) finds only the 851 Pad.fR markers
that the sign-off notes and 6,656 ``metal1_pin_Offgrid`` markers, all on pin
shapes that the kit's 1P SRAM cells draw at 1 nm (``RM_IHPSG13_1P_BLDRV``). On
release 1.5's whole GDS the main deck and the extra rules (``--no_density
--mp=6``, 2 hours) find the same and the 192 V2.b markers, but no V2.b1 marker
where the window gave 303, so the window run is the one that counts for V2.b1.
The extra rules were not run on this layout's whole GDS.

The ECO's cell places
---------------------

With the new trees the pixel reset synchronizer's first stage read -0.155 ns of
recovery in func at 7.5 ns behind its two delay cells (+0.600 ns of removal in
shift), a pose shadow bit -0.001 ns of hold in shift, and a Harris gradient
fan-out -0.053 ns of setup at 7.5 ns. The ECO list then has one cell on the
first stage, one more shadow bit and two larger cells. The first build of that
list moved the two reset delay cells 1.5 mm in legalisation (recovery
-2.2 ns): the ECO had freed room by taking out the nearest decaps one by one,
which left no single gap as wide as a delay cell. ``make_room`` now takes out
the decaps of the nearest stretch of a row that fits the cell and puts the cell
there, and a cell that legalisation still moves over 10 um stops the stage.
The seven ECO cells stand 1.4 to 9.0 um from where they were inserted.

The sign-off
------------

The final DEF of the clean clone equals that of the working build.

.. code-block:: text

   kauri_trn (120 MHz, extra rules on)
   PASS  crossings 11/11, equiv 6/6, rtl 7/7, bench 12/12, gatesim 14/14, coverage 3/3
   PASS  slack 42/42, clocks 16/16, electrical 19/19, power 5/5, ir 4/4, goals 4/4
   PASS  lvs 27/27 (3140 s), drc 3/3 (5344 s)
   OPEN  mutants: 25 of 30 caught (1 others proved equivalent), 16 of 20 in control logic
   figures: power_mw=103.44 setup_slack_ns=0.43784 hold_slack_ns=0.004438 synth_cells=44856
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants

   kauri_trn_133 (133 MHz, main deck)
   OPEN  bench, gatesim, coverage, mutants: the locked monitor test at 7.5 ns and the runs that stop on it
   PASS  slack 42/42, clocks 16/16, lvs 27/27, drc 3/3
   figures: power_mw=107.41 setup_slack_ns=0.023137 hold_slack_ns=0.004438
   SIGNOFF OPEN kauri_trn_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Static drop: VDD 2.77 mV, VSS 2.79 mV, AVDD 2.36 mV, AVSS 2.03 mV. Coverage at
120 MHz: 99.75% of lines, 98.71% of branches.

.. list-table::
   :header-rows: 1

   * - 
     - Run 028 (release 1.5)
     - This run
   * - Setup, 120 MHz / 133 MHz
     - +0.421 / +0.061 ns (pads at 1.35 V)
     - +0.438 / +0.023 ns
   * - Hold
     - +0.005 ns
     - +0.004 ns
   * - Power at the workload, 120 / 133 MHz
     - 103.61 / 107.6 mW
     - 103.44 / 107.41 mW
   * - Static drop VDD / VSS
     - 3.14 / 2.93 mV
     - 2.77 / 2.79 mV

The worst setup path at 7.5 ns is the irq port (+0.023 ns), the worst hold
path a pose shadow bit in shift at fast (+0.004 ns, from an SPI request
register). The project's own checks all passed, each with its bad cases:

.. code-block:: text

   utilization 53.0% (2659531 um2 of cells and macros in 5020835 um2 of core)
   floorplan check: passed
   clock clk registers        7808 pins, insertion 1.664 to 2.516 ns from the pad, spread 0.853 ns
   clock pix_clk registers     257 pins, insertion 1.169 to 1.389 ns from the pad, spread 0.220 ns
   clock clk early clock pins    5 pins, insertion 0.640 to 2.421 ns (earliest the irq register)
   clock tree check: passed
   monitor at (2560.32 355.32) to (2760.32 505.32), 237083 cells and 1117649 wire segments looked at
   monitor zone check: passed; analog supply check: passed; pad check: passed
   liberty: 8 libraries, 104 cells, each defined once (12 timing sessions)
   scan: 8 passed, 0 failed (1,029 to 1,030 flops, 16 lockup latches); xcheck passed
   sram clock power: both configurations agree within 1%

``make views``: the twelve timing summaries report nothing missed
(setup +0.023 ns at 133 MHz and +0.581 ns at 120 MHz at slow in func, both at
irq; hold +0.007 ns in shift at fast); the IR report reads "ir report: 4 nets,
nothing over its limit". ``scripts/port_figures.tcl`` on the views: output pad
delays 3.41 to 3.76 ns at slow and 1.18 to 1.56 ns at fast into 5 pF.

CI (``.ci/run`` with an empty HOME in a clean clone of 8812702, beside this run)
passed, with the Liberty check and its bad case among its steps.
