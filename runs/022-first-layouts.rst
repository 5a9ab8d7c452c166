Run 022: the first full layouts of the new base
===============================================

The new base came together from the tree of run 021, the spare cells of run
020 and the new front-end fill and pad straps. Each layout was built with
``make gds THREADS=8`` in the working build folder and judged from a copy by
``signoff run --only`` at both grades (parasitics, slack, clocks, electrical;
power at 120 MHz). Each row names the commit whose flow built it.

.. code-block:: text

   layout (commit)                      120 MHz setup / hold    133 MHz setup   misses
   b: spares, fill, straps (eb82f1d)    +0.645 / -0.488 rec.    -               func recovery rst_n into u_pix_rst_sync -0.488 ns;
                                                                                 hold in shift, spi_cs_n into its synchronizer, -0.002 ns
   c: no reset chain, spi_cs_n cell     +0.670 / +0.015         -0.010          setup at 7.5 ns, u_correlator.stats_wsum[2] to
      (6061055)                                                                  u_normalizer.product[38]
   d: normalizer held to 0.2 ns         -      / -0.172 rem.    +0.328          removal in shift, rst_n into u_pix_rst_sync.stage1
      (466413f without the reset cells)
   e: two cells ahead of that pin       -                       +0.328 / +0.018 none (133 MHz: parasitics, electrical, slack 42/42,
      (466413f)                                                                  clocks 16/16)

Layout b had the release 1.3 delay chain ahead of the pixel reset
synchronizer's reset pins. Hold repair in shift had already put cells of its
own there (three delay cells and a buffer on stage1, two on stage2), so rst_n
arrived 0.488 ns past the func bound of one core period. Layout c dropped the
chain and passed at 120 MHz, but the rebuilt tree put the normalizer's product
registers 0.46 ns ahead of the correlator statistics that feed them:

.. code-block:: text

   2.3548 ^ u_core.u_correlator.stats_wsum[2]$_DFFE_PP0P_/CLK   behind u_bank_gate.u_cell_copy_136
   9.3923 ^ u_core.u_normalizer.product[38]$_DFFE_PP0P_/CLK     clkbuf_leaf_340 (1.892 ns a period on)
  -0.0104   slack (VIOLATED)                                   four more endpoints of product[] under 0.1 ns

Holding the normalizer's registers to the balance tolerance (234 delay cells)
gave +0.328 ns in layout d, whose hold repair however left stage1 of the pixel
reset synchronizer with four small buffers alone (removal in shift -0.038 ns
at slow, -0.172 ns at fast). Layout e puts a ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_dlygate4sd1_1`` ahead of that pin in the final stage ECO. Layouts d
and e differ only in the ECO's cells and the decap and fill cells around them.

Power at the 120 MHz workload, with the line buffer correction of release 1.3:

.. code-block:: text

   first routed layout of the new tree, no spares (run 021)   101.16 mW
   layout b, with the spare cells                              101.98 mW

The spare cells cost 0.82 mW there, mostly in the 48 clock leaves that the
tree builder gave their flops: 37 of those leaves drive spare flops alone,
since most groups lie more than 60 um from any ungated register. The worst
spare leaf's slew on extracted wires was 140.9 ps at slow (layout c), against
150 ps.

The project's clock tree check on layout c's extraction passed: clk registers
1.604 to 2.362 ns (spread 0.758 ns, bound 1.0), result port registers 3.316 ns,
SRAM leads 0.373 to 0.853 ns. The floorplan check on layout b read 52.9%
utilization and 47 full spare groups.

Not run on these layouts: the function, logic, DRC, LVS and IR checks, which
the whole sign-off of the final layout runs (runs/024), apart from the extra
rules on layout b (runs/023).
