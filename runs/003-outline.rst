Run 003: core outline for 53% at the end of the flow
====================================================

The placed layout read 57.6% utilization on a 2,300 x 1,920 um core: 0.91 mm2 of
cells after scan and repair and 1.63 mm2 of macros and monitor. The specification
asks for 53% and an outline about 1.2 times as wide as tall, and the tree, hold
buffers and routed repair still add to the cells.

We sized the core for 52% at placement, so that about a point of growth lands
near 53%: 2,420 x 2,020 um, which the row and site grid turn into 2,420.16 x
2,018.52 um (aspect 1.20). The macro arrangement stays. The 100 um of extra
height went into the three channels and the 120 um of extra width into the east
column and the central channel:

.. list-table::
   :header-rows: 1

   * - Channel
     - Before (um)
     - After (um)
   * - Map store, between the bank rows
     - 149
     - 175
   * - Correlator, window store to template store
     - 305
     - 331
   * - Line buffer, between the lane rows
     - 279
     - 317
   * - Central channel between a row's two macros
     - 60
     - 80
   * - East column, macros to core edge
     - 520
     - 620

The monitor moved east with the core edge and keeps its 50 um from it, so the
analog pads stay centred under it.

.. code-block:: text

   Design area 2541208 um^2 52% utilization.
   worst slack max -1.53
   Total          6840892        384748            5.62%             0 /  0 /  0
   utilization 52.0% (2541208 um2 of cells and macros in 4885141 um2 of core)
   floorplan check: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,300 x 1,920
     - 2,420 x 2,018.5
   * - Utilization at placement
     - 57.6%
     - 52.0%
   * - Worst setup slack, ideal clocks (ns)
     - -1.50
     - -1.53
   * - Global route demand, Metal1 to Metal5
     - 6.41%
     - 5.62%, no overflow

The remaining miss is the pixel capture path, which waits for the capture
clock's delay in the tree.
