Run 004: clock trees, the router's tree builder against openroad's
==================================================================

The insertion limit is 3.5 ns from the pad for both edges of clk and pix_clk,
and the falling edge through the clock pad alone takes about 0.8 ns. The router's
tree builder, with leaf clusters of 8 and 60 um and the root buffered every
150 um or more, gave clk twice that:

.. code-block:: text

   [WARNING CTS-0927] clk reaches a clock gate or divider 2286.6 ps before its last register.
   [INFO CTS-0018]     Created 3676 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 56.
   [INFO CTS-0901]  Latency 6895.9 - 7549.3 ps, skew 653.5 ps, largest slew at a register 95.4 ps

The clock path of a late register shows why: 17 sg13g2_buf_16 of fanout 1 on
the trunk, then 14 more buffers of fanout 1 as a delay line. The builder
balances every branch, those behind the 69 clock gates and the res_phase and
mon_clk dividers included, against the latest of them, and pays for it with
delay on all the others. We tried the options that bear on it, one change at a
time, on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Buffers
     - Levels
     - clk latency (ns)
   * - fanout 8, 60 um clusters, -max_skew 0.25
     - 3,676
     - 56
     - 6.90 to 7.55
   * - -max_slew 0.25, with -max_skew 0.5, 0 or none
     - 3,529
     - 43
     - 5.13 to 5.91
   * - -no_insertion_delay
     - 3,441
     - 64
     - 5.20 to 8.75
   * - -no_tree_balance, 300 um between buffers
     - 2,762
     - 27
     - 3.71 to 4.33
   * - -no_timing -no_tree_balance -max_skew 0.3
     - 2,841
     - 29
     - 3.99 to 4.56
   * - -clk_nets with every gate output listed
     - n/a
     - n/a
     - 2.91 at the root alone, 1.33 to 5.66 at the registers

None came within the limit, so openroad builds the trees instead
(``flow/clock_tree.tcl``) and the place-and-route tool repairs on them. With the same clusters,
arrivals at the register clock pins of clk at slow, board edge and pad included,
were:

.. list-table::
   :header-rows: 1

   * - openroad tree
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - 150 um between buffers
     - 1.87
     - 4.15
     - 3.33
   * - 400 um between buffers
     - 1.84
     - 4.07
     - 2.89

The 400 um spacing is kept: each hop of the 150 um trunk cost 0.11 to 0.15 ns.
The SRAM clock pins come off the clock before the tree and hang on it afterwards
through a buffer of their own each, 0.1 to 0.45 ns ahead of the registers' mean.
The pixel capture flops already see 3.5 ns of insertion on the falling edge of
pix_clk, because their clock runs 1.4 mm along the west strip from a single
inverter, so no delay cells were added.

The tree is still open. The latest registers of clk sit behind the clock gates,
whose subtrees openroad builds after the gate and does not balance against the
ungated registers, and the spread is over 2 ns. openroad also left up to 32 loads
on the roots of the gated trees, which ``flow/cts.tcl`` splits to 8.
