Run 007: the first whole sign-off, from a clean checkout
=========================================================

``make signoff`` rebuilt the chip from a clean checkout of commit a5de6c8 (RTL,
constraints and flow as frozen) to the filled GDS with seal ring in about 10
minutes on 8 threads, ran the whole sign-off (about 45 minutes, most of it the
design-rule deck) and then the project's own checks. The layout is the same as that of run 006 to the last
figure, so the flow repeats exactly at a fixed thread count.

The sign-off's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  bench        11 of 11 items passed, 61 s
   PASS  grid         15 of 15 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   19 of 19 items passed, 202 s
   FAIL  crossings    9 of 10 items passed, 204 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  corners      18 of 18 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  constrained  19 of 19 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  sdc          22 of 22 items passed, 339 s
   PASS  clocks       16 of 16 items passed, 339 s
   PASS  macros       23 of 23 items passed, 453 s
   PASS  gatesim      12 of 12 items passed, 534 s
   OPEN  mutants      1 of 2 items passed, 704 s
   PASS  routing      6 of 6 items passed, 750 s
   PASS  power        5 of 5 items passed, 917 s
   PASS  ir           4 of 4 items passed, 1090 s
   PASS  rtl          7 of 7 items passed, 1380 s
   PASS  lvs          27 of 27 items passed, 2263 s
   FAIL  drc          3 of 11 items passed, 2577 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kauri_trn (not signed off): 26 passed; failed: crossings, drc, record; open: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL: clk rise edge skew 1.700 ns is over 10% of the period
   FAIL: clk fall edge insertion 4.154 ns is over 3.5 ns
   FAIL: clk fall edge skew 1.700 ns is over 10% of the period

Of the four checks that did not pass:

- **crossings** failed on one item, the chip reset's path into the core reset
  synchronizer in shift mode, where rst_n is timed as an input of its own. The
  configuration now lists it (``modes = ["shift"]``), and
  ``--only crossings`` on the same layout passes, 11 of 11 items.
- **drc** failed on density and on the seal ring. The global Activ (22.8%
  against 35%) and GatPoly (5.9% against 15%) densities need a filler cell
  that carries those layers, since fill may not lie over cells and the rows are
  full. The tiled metal fill leaves 2 to 7 of the 800 um windows of Metal1 to
  Metal5 under 25%, over and beside the SRAMs and the pads. One structure lies
  outside the seal ring boundary, marked at the die origin. Every other rule of
  the main deck passes, and the 851 markers where a bond pad meets its I/O cell
  are not counted, as the kit's pads give them.
- **record** has no ``runs/signoff.csv`` to compare with, since this run was
  made without ``--record``.
- **mutants** is open: 23 of 30 caught over all modules against 26, and 15 of
  20 in control logic. The seven survivors are explained in ``signoff/pending``.

LVS passes 27 of 27 items, gatesim 12 of 12 runs on the netlists from random
and all-ones starts, and slack 42 of 42 items in both modes at the three
corners.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow, func / shift (ns)
     - +0.137 / +0.329
   * - Hold, fast, func / shift (ns); slow (ns)
     - +0.037 / +0.037; +0.202
   * - Utilization
     - 54.5% (1.031 mm2 of cells)
   * - Power at the workload
     - 98.6 mW
   * - Static drop, worst core rail
     - 2.64 mV (0.22%)
   * - Router violations
     - 0
   * - Clock slew at typical, worst pin
     - 146 ps (limit 150)
   * - Logic cells (synthesis)
     - 42,263

The project's own checks after the run: the final floorplan check, the monitor
zone, the monitor supply (AVDD 2.4 mV and AVSS 2.0 mV against 24 mV, straps at
0.30 mA/um), the scan shift of all eight chains and the four-state reset check
on the final netlist pass. The clock tree check fails:

.. code-block:: text

   clock clk      rise insertion 3.483 ns from the pad, arrivals 2.080 to 3.780 ns, skew 1.700 ns
   FAIL: clk fall edge insertion 4.154 ns is over 3.5 ns
   clock pix_clk  fall insertion 2.744 ns from the pad, arrivals 1.890 to 2.990 ns, skew 0.780 ns

The clk tree's latest registers sit behind the clock gates, whose subtrees the
tree builder makes after each gate without balancing them against the ungated
registers, and the trunk from the north-east pad to the root takes about 1 ns.
The timing checks pass with it; the insertion limit is the specification's and
stays open.
