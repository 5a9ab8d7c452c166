Run 014: clock trees for power, judged at the tree stage, and the release 1.1 layout
===================================================================================

Measured first
--------------

Power at the workload of two layouts, each broken down by
``scripts/power_breakdown.tcl`` from a sign-off run's own power inputs
(libraries, layout, typical SPEF, workload activity), so that each total is
that run's power figure:

- release 1.0: the layout of run 013 (the same as run 012), whole sign-off;
- run 007: rebuilt from its commit a5de6c8 with ``make gds`` on this machine,
  then ``signoff run signoff/kauri_trn.toml --only power`` in that checkout,
  which gave 98.622 mW, the figure of run 007's record.

.. code-block:: text

   group (mW)         run 007    release 1.0
   clock gates          0.152          4.813    (69 gates; 1,915 with copies)
   clock tree          20.386         29.949
   clock balance            -         10.923    (2,959 cells)
   clock leaf eco           -          0.721    (305 cells)
   register clock      14.083         13.960
   sram                15.984         15.986
   pads                37.072         37.076    (32.7 of it the analog pads' open padres pins)
   data logic           7.325          7.265
   leakage              3.618          3.732    (3.6 of it the monitor's Liberty figure)
   total               98.622        124.425
   clock network       20.538         46.406

Release 1.0's clock network spends 26 mW more than run 007's for a register
spread of 0.450 ns against 1.7 ns. Its tree row is mostly the 760 leaf
buffers, every one an ``sg13g2_buf_16`` (the tree builder's default derate of
0.01 on a buffer's load limit picks the largest), with dummy loads; the balance
cells come next.

Judged at the tree stage
------------------------

Each structure was built from the placement of release 1.0 (the flow's tree
and balance scripts on ``3_place``) and judged by the balance log and by the
breakdown script on the balanced tree's DEF with wires estimated from
placement, with run 013's activity. On the same estimates release 1.0's tree
reads 125.4 mW. Each row keeps the rows above it unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Structure
     - clk registers on estimates (ns)
     - Balance cells
     - Estimated power (mW)
   * - release 1.0's tree
     - 2.516 to 2.937
     - 2,959
     - 125.4 (tree 31.2, balance 11.1)
   * - leaf buffers by a derate of 0.3 (``sg13g2_buf_8``), ``sg13g2_buf_8``
       inside the tree, no dummy loads, delay shared under a tree buffer
     - 2.611 to 3.091
     - 3,313
     - not estimated: late registers and more cells
   * - the same with gate copies of eight
     - 2.569 to 3.126
     - about 3,000
     - not estimated: 1,770 copies against 1,846, the 60 um span binds
   * - gate copies clustered as registers, eight within 60 um (the tree
       builder had clustered them as macros, in fours over up to 1.5 mm)
     - 2.542 to 2.972
     - 2,391
     - 109.4 (tree 18.3, balance 8.0)
   * - the same with buffers every 200 um on the trunk
     - 3.006 to 3.627
     - about 3,500
     - not estimated: 0.4 ns more insertion
   * - delay shared at the highest tree net under which every leaf is early,
       0.05 ns short of the least deficit
     - 2.551 to 2.975
     - 1,575
     - 106.9 (tree 18.5, balance 5.3)
   * - leaf buffers by a derate of 0.6 (``sg13g2_buf_4``) (chosen)
     - 2.595 to 2.986
     - 1,780
     - 103.4 (tree 14.6, balance 5.8)
   * - target at the 90th percentile, late leaves pulled in
     - 2.540 to 2.907
     - 1,466
     - 104.7 (tree 16.8: 85 pull-in buffers; the irq register's early pin
       arrived 0.74 ns late)

Gate copies were left at six within 60 um: copies of eight put 2,781 clock
pins over the 150 ps slew in run 008, and the span binds most groups anyway.

The chosen trees, routed
------------------------

``make gds`` of commit 7215b40 (the chosen trees, an empty clock leaf table),
then ``signoff run --only parasitics,slack,electrical,power,clocks`` and
``make check_clock_tree`` on its extraction:

.. code-block:: text

   PASS  parasitics 3/3, electrical 19/19, slack 42/42, clocks 16/16, power 5/5
   figures: power_mw=102.51 setup_slack_ns=0.26204 hold_slack_ns=0.027444
   clock clk registers   7622 pins, rise edge, insertion 1.849 to 2.359 ns from the pad, spread 0.511 ns
   FAIL: clk registers: spread 0.511 ns is over 0.5 ns
   utilization 53.0%

Without any clock leaf edit the clk registers spread 0.511 ns on the
extracted wires, against 0.652 ns for release 1.0's trees (run 010): the trees
alone miss the 0.5 ns budget by 11 ps, so the clock leaf ECO is still needed,
though for 52 leaves where release 1.0 needed 286. Setup
passed without run 010's two adder resizes, whose instances this layout no
longer has. Breakdown of that layout:

.. code-block:: text

   clock gates 4.782, clock tree 13.971, clock balance 5.756, register clock 13.943,
   sram 15.986, pads 37.078, data logic 7.261, leakage 3.734; total 102.512,
   clock network 24.509

``scripts/clock_leaf_eco.tcl`` on that layout and its slow and fast SPEF then
wrote the clock leaf table of commit 858678e: 52 early leaves, 8 of them by a
smaller driver and the rest by 50 cells ahead of their drivers, 1.909 to 2.359
ns predicted (0.450 ns), no chain cut back for hold at fast.

Whole sign-off of the release 1.1 layout
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
858678e, on a new build folder. The flow built the chip from the RTL; its
synthesis netlist and placement are byte for byte those of run 013, and its
routed DEF is that of the layout the table was read from.

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench 11/11, antenna, parasitics,
         electrical 19/19, crossings 11/11, slack 42/42, corners 12/12, grid 15/15,
         equiv 6/6, clocks 16/16, exceptions 3/3, constrained 19/19, sdc 22/22,
         coverage 3/3, rtl 7/7, macros 27/27, power 5/5, drc 3/3, ir 4/4,
         routing 6/6, lvs 27/27, gatesim 12/12, goals 3/3
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught; control 16 of 20
   figures: synth_cells=44471 cell_area_um2=1.0271e+06 wire_length_um=3.1231e+06
            power_mw=102.59 period_ns=8.333 setup_slack_ns=0.26202 hold_slack_ns=0.026906
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout:

.. code-block:: text

   utilization 53.0% (2659284 um2 of cells and macros in 5020835 um2 of core)
   floorplan check: passed
   clock clk registers                7622 pins, rise edge, insertion 1.909 to 2.359 ns from the pad, spread 0.451 ns
   clock pix_clk registers             257 pins, rise edge, insertion 1.123 to 1.272 ns from the pad, spread 0.149 ns
   clock pix_clk capture cluster        11 pins, fall edge, insertion 2.414 to 2.416 ns from the pad, spread 0.002 ns
   clock mon_clk monitor interface      25 pins, fall edge, insertion 2.839 to 2.850 ns from the pad, spread 0.011 ns
   clock res_phase_clk result port registers    12 pins, rise edge, insertion 3.442 to 3.446 ns from the pad, spread 0.004 ns
   clock clk SRAM clock pins            16 pins, rise edge, insertion 1.674 to 1.978 ns from the pad, spread 0.304 ns
   clock tree check: passed
   monitor zone check: passed
   AVDD: static drop 2.36 mV over 5 pins, limit 24 mV
   AVSS: static drop 2.03 mV over 5 pins, limit 24 mV
   pad check: passed
   power sources: the configuration follows the layout
   8 passed, 0 failed                       (scan shift, final netlist)
   xcheck passed

Every layout check's bad case failed as it must, and ``make signoff`` ended
with exit 0. The chip is not signed off: the mutant bar stays open as in
release 1.0 (the RTL and bench are unchanged, and the draw gave the same 24 of
30 and 16 of 20).

Power after, by the same script on this run's power inputs:

.. code-block:: text

   group (mW)        release 1.0   release 1.1
   clock gates             4.813         4.783    (1,915 cells in both)
   clock tree             29.949        13.928    (2,001 and 1,558 cells)
   clock balance          10.923         5.756    (2,959 and 1,780 cells)
   clock leaf eco          0.721         0.119    (305 and 50 cells)
   register clock         13.960        13.941
   sram                   15.986        15.986
   pads                   37.076        37.078
   data logic              7.265         7.261
   leakage                 3.732         3.734
   total                 124.425       102.586
   clock network          46.406        24.586

Power at the workload is 102.6 mW against the 105 mW goal, 24.6 mW of it in
the clock network; the 100 mW stretch is not met. What remains over run 007's
clock network (20.5 mW) is the price of the 0.5 ns spread budget: 4.8 mW of
gate copies and 5.9 mW of balance and leaf cells, less a tree that costs 6.5
mW less. The analog pads' open padres pins stay in every figure (32.7 mW).

Clock cells by kind, counted as the cells that drive a net marked as a clock
in each final DEF (``USE CLOCK``; the 69 original gates drive nets that the
DEF does not mark, so only their copies are counted):

.. code-block:: text

   kind       cell                    release 1.0   release 1.1
   gate       sg13g2_slgcp_1                 1846          1846
   tree       sg13g2_buf_16                  1100           236
   tree       sg13g2_buf_8                     28            51
   tree       sg13g2_buf_4                     14           764
   tree       sg13g2_buf_2                     55             8
   tree       sg13g2_inv_1, sg13g2_mux2_2     3, 4          3, 4
   balance    sg13g2_buf_2                   2263          1700
   balance    sg13g2_buf_4                    177            24
   balance    sg13g2_dlygate4sd1_1            320            36
   balance    sg13g2_dlygate4sd2_1            201            17
   balance    sg13g2_dlygate4sd3_1              4             3
   leaf eco   sg13g2_buf_1                    299            50

The 236 ``sg13g2_buf_16`` of release 1.1 are the trunk and the upper levels
that the tree builder and the long-wire repair put in; they were not judged
separately and are a candidate for a later release.

Hand-off run
------------

``make views THREADS=4`` in the same checkout. All 20 files of the integration
notes' Hand-off table are in ``build/kauri_trn/views/``.

.. code-block:: text

   timing summary: func slow_1p08V_125C, nothing missed
   timing summary: func typ_1p20V_25C, nothing missed
   timing summary: func fast_1p32V_m40C, 1 missed
   timing summary: shift slow_1p08V_125C, nothing missed
   timing summary: shift typ_1p20V_25C, nothing missed
   timing summary: shift fast_1p32V_m40C, 1 missed
   hold   -0.001  1  u_core.u_template_store.u_half_1.u_macro/A_DIN[41]  u_core.u_patch_capture.write_data[105]$_DFF_PP0_/Q
   ir report: 4 nets, nothing over its limit

The one miss is on the views' own extraction; the sign-off times the same path
at +0.028 ns (hold, func, fast) and passes. It is not mended in this release.
``scripts/port_figures.tcl`` on the views' SPEF:

.. code-block:: text

   ports: slow_1p08V_125C, 19 inputs, 13 outputs
   inputs: transition at the pad pin 0.41 to 0.53 ns
   outputs: pad delay 2.37 to 3.39 ns, transition 2.03 to 2.08 ns
   ports: fast_1p32V_m40C, 19 inputs, 13 outputs
   inputs: transition at the pad pin 0.17 to 0.22 ns
   outputs: pad delay 1.04 to 1.53 ns, transition 0.94 to 0.98 ns

Release run
-----------

``signoff run signoff/kauri_trn.toml --release --out build/signoff/release``
in the same checkout, at commit e16ea8b, which holds the record that the
whole run wrote:

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, antenna, parasitics,
         electrical, slack, crossings, grid, corners, equiv, coverage, exceptions,
         constrained, clocks, sdc, macros, power, rtl, ir, drc, lvs, routing,
         gatesim, goals
   FAIL  mutants      1 of 2 items passed, 1679 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kauri_trn (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

As in release 1.0, the release bars allow nothing open, and the mutant bar
fails them alone.

Release 1.0 from its tag
------------------------

``make gds THREADS=6`` in a clean clone at the tag ``v1.0`` (commit aefe15c,
which records run 012) built the chip from the RTL: its final DEF is byte for
byte that of run 013, whose sign-off gave run 012's figures.
