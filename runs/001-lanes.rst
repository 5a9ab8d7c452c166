Run 001: trial synthesis and the lane count
===========================================

The whole core was synthesized at the slow corner with each legal lane count
before the first placement, to set ``LANES`` as the plan asks: among 12, 16, 18
and 24, the value whose cell count comes nearest the specification's estimate of
about 32,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (kauri_core)
     - Registers
   * - 12
     - 45,159
     - 8,135
   * - 16
     - 46,948
     - 8,241
   * - 24
     - 50,843
     - 8,508

Every lane count is well over the estimate. The plan's figure left out several
register banks that the units turned out to need: the correlator's window
column and prefetch registers and its output bank (about 1,000 flops), the
warp's six 48-bit stepping registers and reciprocal pipeline (811 flops) and
the three pose sets of the register file (864 flops). A lane costs about 460
cells, close to the plan's 470, so the lane count moves the total by little.

``LANES`` is therefore 12. The chip synthesis with the scan-ready settings then
gives 42,295 logic cells, flops and clock gates (34,180 logic, 8,046 flops, 69
clock gates) and 0.738 mm2 of standard cells before scan, tree and repair.

At 12 lanes the workload run of the testbench measured 1,727 cycles a landmark
(20,724 lane cycles against the goal of 23,200) and 14,564 cycles from the
frame's last pixel to the last result, against 17,000.
