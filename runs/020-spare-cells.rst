Run 020: spare cells on the release 1.4 base, placement to the clock tree
=========================================================================

The new base's synthesis netlist was placed with the spare groups in
(``make place THREADS=4``), then taken through the clock tree stages
(``make build/kauri_trn/4_cts.odb THREADS=4``). For comparison, the same
netlist and floorplan went through the place stage as it was before the spares,
in a folder of its own.

.. code-block:: text

   spares: 45 of 80 tiles of 245.5 by 255.6 um have their centre over free rows
   spares: spare_regfile at (2524.8 1205.8), 1.7 um from the centre of 1017 cells of u_core.u_regfile
   spares: spare_spi_slave at (2500.8 1402.4), 1.5 um from the centre of 149 cells of u_core.u_spi_slave
   spares: 47 groups, 1128 cells, 15349.8 um2, footprint 29.3 by 11.3 um
   spares: 1034 cells and 282 tie nets kept from repair

.. list-table::
   :header-rows: 1

   * - Place stage
     - Without spares
     - With spares
   * - Scan flops in the chains
     - 8,057
     - 8,151
   * - Flops per chain
     - 1,007 to 1,008
     - 1,018 to 1,019
   * - Lockup latches
     - 14
     - 14
   * - Design area
     - 2,539,962 um2
     - 2,555,504 um2
   * - Worst setup slack, slow, func, ideal clocks
     - -1.32 ns
     - -1.32 ns

The folder without spares was also taken through the clock tree stages. At
``4_cts`` (worst of both corners, estimated wires):

.. list-table::
   :header-rows: 1

   * - Clock tree stages
     - Without spares
     - With spares
   * - clk registers after balance, arrival
     - 7,632, 2.643 to 3.062 ns
     - 7,726, 2.542 to 2.985 ns
   * - Func after repair, setup and hold
     - -0.042 ns, -0.418 ns
     - +0.142 ns, -0.432 ns
   * - Shift after hold repair, setup and hold
     - +0.100 ns, +0.120 ns
     - -0.057 ns, +0.120 ns
   * - Design area
     - 2,651,696 um2
     - 2,661,653 um2

The shift setup miss is at ``spi_miso``, whose register ``miso_q`` takes its
clock from the root, and no spare cell is on that path. It moves with the tree,
which changed as a whole when the spare flops joined it.

The stitcher took all 94 spare flops as rising-edge flops of the clk pad's
tree, and the scan shift check passed every chain of the placed netlist
(``8 passed, 0 failed``). The 1,128 spare cells come out of ``4_cts`` with the
masters, places and orientations that placement gave them, and the 282 tie
nets with spare pins alone. Utilization at ``4_cts`` is 53.0%.

The tree builder put the spare flops on 48 leaf buffers (``sg13g2_buf_4``) of
the ungated clk tree and none behind a clock gate. The clock tree check on
``4_cts.def`` with estimated wires reads:

.. code-block:: text

   clock spare spare_0_0_sdfrbpq_0        leaf clkbuf_leaf_408__00737__regs (sg13g2_buf_4), net clknet_leaf_408__00737__regs, 2 loads, slew 43.8 ps
   clock spare spare_6_2_sdfrbpq_0        leaf clkbuf_leaf_339__00737__regs (sg13g2_buf_4), net clknet_leaf_339__00737__regs, 8 loads, slew 98.9 ps
   clock spare spare_spi_slave_sdfrbpq_0  leaf clkbuf_leaf_271__00737__regs (sg13g2_buf_4), net clknet_leaf_271__00737__regs, 8 loads, slew 80.8 ps

Most groups lie more than the 60 um cluster diameter from any ungated register,
so 37 of the 48 leaves drive spare flops alone, and 67 tree cells (37 leaf
buffers, 27 tree buffers and 3 delay cells) serve nothing else. Their power
has not been measured.

The sign-off's structure, equiv and rtl checks passed on the placed layout and
again on ``4_cts.def``, with the base configuration as it is (scratch
configurations with ``[files]`` on each DEF). No listed case is needed: the spare gates' outputs have no
net, so the structure check finds no constant output or unread input, and two
``[[allow]]`` entries naming ``spare_*`` failed its ``listed`` item as names that
match no finding.

Not checked: routing and the final stage, the slew on extracted wires, the
sign-off's other checks on a layout with spares, and the selftests of the
final layout's checks, whose commands were run by hand on ``4_cts.def``
instead. The clock tree check also
fails the insertion of the monitor interface (3.818 ns) and of the result port
registers (3.838 ns) at this stage, which the spares do not touch.
