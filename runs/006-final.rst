Run 006: final layout, routed, filled and through sign-off
==========================================================

The final layout is the routed placement of run 003 with openroad's
trees (run 004), the grid fixes of run 005, and
the changes that the first sign-off runs asked for. Detailed routing closes
with no violation in under a minute, and global routing leaves one track of
overflow.

The first sign-off of timing and layout failed on items that the flow had not
looked at:

.. code-block:: text

   fail pins: 312198 supply pins are on no net of their kind: FILLER_0_0/VDD, FILLER_0_0/VSS ...
   fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 2176.000 2624.000 um, irq on TopMetal2 ...
   fail hold/shift/slow_1p08V_125C: -1.5096 ns, scan_en to u_core.u_harris.position_0[10]$_DFF_PP0_/SCE; 434 of 25407 endpoints miss
   fail port_skew/func/slow_1p08V_125C/pix_clk: 0.82374 ns (at most 0.5), u_core.u_pixel_rx.capture_data[5]$_DFF_NP0_/CLK
   error run: yosys exited with 1: Cannot add cell `\_19169__split_0' because a signal with the same name was already created

Their causes and fixes:

- The floorplan's supply rules do not survive the DEF that openroad hands back,
  so every cell added from the tree on had open supply pins. Each stage now
  declares the VDD and VSS rules again before ``global_connect``.
- The ports' pins lay on the bond pads' TopMetal2, and ports count for the
  top signal layer. They now lie on the bond pads' Metal5.
- Functional mode holds scan_en by case analysis, so nothing repaired hold on
  it. A session of its own in shift mode (``flow/shift_hold.tcl``) now repairs
  hold there, from -1.75 to +0.10 ns in the flow's own reading.
- The eleven pixel capture flops sat at their pads along 1.4 mm of one net. They
  now stand in one cluster beside the pix_clk pad, which leaves them 2.7 ns of
  insertion on the falling edge, near the 2.8 ns aimed at, so no delay cell was
  needed. Their deliberate lag behind the rest of pix_clk is listed under
  ``[[timing.offset]]``.
- The fanout splits named a buffer and its net alike, which the sign-off's
  netlist reader refuses; the nets now end in ``_clock``.

The ECO of ``flow/eco.tcl`` then mended the last two items on the routed layout.
The irq output missed by 16 ps: its pad into 5 pF takes 3.1 ns of the 5.6 ns
that the port leaves. Its register now takes its clock one level higher in the
tree. Taking it two levels higher met timing by 0.23 ns but put the register
0.63 ns from the mean of the port registers, against 0.5 allowed. One register,
u_core.u_correlator.stats_dy[1], hung on a branch net 450 um from its driver,
with 274 ps of clock slew at typical against 150; a buffer beside it takes the
wire.

.. list-table:: Sign-off figures, timing and layout
   :header-rows: 1

   * - Figure
     - First run
     - Before the ECO
     - Final
   * - Setup, func, slow (ns)
     - -0.232
     - -0.016 (irq)
     - 0.137
   * - Setup, shift, slow (ns)
     - 
     - 
     - 0.329
   * - Hold, func, fast (ns)
     - 
     - 0.037
     - 0.037
   * - Hold, shift, fast (ns)
     - -0.804
     - 0.037
     - 0.037
   * - Clock slew at typical (ps)
     - 330
     - 274
     - 146
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization, cells and macros over the core (%)
     - 
     - 54.5
     - 54.5
   * - Static drop, worst rail (mV)
     - 
     - 2.6
     - 2.6

The whole layout measures 3,131 x 2,729 um with a core of 2,420.16 x 2,018.52 um
(aspect 1.20). Cells take 1.03 mm2 and macros 1.63 mm2: 54.5%, inside 53 +- 5.
Power at the workload is 98.6 mW, and AVDD and AVSS drop 2.4 and 2.0 mV against
24 mV, with 0.30 mA/um on their TopMetal straps and 0.12 mA a cut on TopVia2,
far under the technology LEF's limits.

.. list-table:: Clock trees at slow, from the pad (``scripts/check_clock_tree.tcl``)
   :header-rows: 1

   * - Clock, edge
     - Insertion (ns)
     - Spread of arrivals (ns)
   * - clk, rising
     - 3.48
     - 1.70
   * - clk, falling
     - 4.15
     - 1.70
   * - pix_clk, rising
     - 1.86
     - 0.74
   * - pix_clk, falling (the capture flops)
     - 2.74
     - 0.78

What failed or went unchecked:

- The clk tree misses the insertion limit on the falling edge (4.15 ns against
  3.5) and spreads by 1.7 ns. The latest registers sit behind the clock gates,
  whose subtrees openroad builds after each gate without balancing them against
  the ungated registers, and the trunk from the north-east pad to the root takes
  1 ns before the tree proper begins. Sign-off passes setup and hold with it, but
  our own check fails it.
- The irq register is now clocked 0.503 ns ahead of the mean of the port
  registers, 3 ps over the rule, and is listed under ``[[timing.offset]]`` with
  the capture flops; with both, the timing checks pass. Counting the port budget
  from the mean clock arrival, as the sign-off's port rule does, would give the
  irq output over 2 ns of slack without any ECO, but that is a change to the
  constraints.
- Activ and GatPoly have no fill, since no device layer may lie over a cell and
  the rows are full of cells: Activ stands at 22.8% of the chip against the
  specification's 35%, GatPoly at 5.9% against 15%. Filling them needs a filler
  cell that carries Activ and GatPoly in the rows.
- The one whole sign-off ran on the layout before the ECO, and its lvs failed
  on four items, every place of them at x = 2694.7 um:

  .. code-block:: text

     fail macro/sg13g2_IOPadVdd: 41 faults at the macro's edge: a wire touches its inner Metal1 at (2696.56, 2494.09) ...
     fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (361.20, 1290.87)] with VSS [...] with AVDD [IO_BOND_u_pad_avdd_0/pad ...]
     fail devices: 6 devices or device layers are drawn outside the netlist's cells: diffusion or poly over a cell at (2694.70, 195.00) ...

  The kit's seal ring cell takes its width along y and its height along x, so
  the ring came out 2,697 um wide and 3,099 um tall on a 3,131 x 2,729 um die,
  with its east side across the pads and the core, and the metal fill, which
  keeps inside the ring, followed it. The GDS rule now hands the die's sizes over
  swapped; the ring then lies at 32.2 um from every edge. That run was stopped in
  its drc, whose density and chip area came from the same ring, and the decks
  have not run on the final GDS.
- The final layout went through sign-off's timing, layout and gate simulation
  checks, which all pass.
- The sign-off finds 2,095 clock crossings with no ``[[crossing]]`` entry, which
  are the design's to list.
- The kit's SRAM and bond pad abstracts carry no antenna values, so nets into the
  macros were not checked with the stricter antenna deck.
