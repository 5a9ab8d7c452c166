Run 005: first detailed routes, faults in the power grid and not in the signals
===============================================================================

The first detailed route closed every signal net, and left 402 violations, all
on the supply straps of the pad ring:

.. code-block:: text

   Violations left: 210 Cut Spacing on TopVia2, 185 Cut Short on TopVia2, 4 Short on TopMetal2, 3 Metal Spacing on TopMetal1.
     24 at ( 2783.91 2380.43 ) - ( 2789.59 2387.21 ): pins or wires hemmed in by obstructions or supply wires

Each had its cause in the north and south pad straps or the monitor supply:

- The VSS pad straps put their own TopVia2 array on the inner ring where pdngen
  had already put one for a core strap or the ring's corner, and the two arrays'
  cuts collided. The pad strap's array is now split around the ring's arrays,
  1.5 um clear of them.
- The VDD straps on TopMetal2 began 1 um inside the pad's TopMetal1 rail. An
  sg13g2_IOPadVdd brings its vdd pin up to TopMetal2 there and blocks the rest
  of that layer, so the strap shorted into the blockage. At such a pad the strap
  now starts on that pin and has no cuts inside the pad.
- A VSS pad strap ended 0.2 um short of a core VSS strap on TopMetal1, a notch
  under the spacing. The pieces now keep 3 um from every core strap, of either net.
- With the monitor near the east edge, the east flank of AVSS lands on the
  landing of u_pad_avss_1, and its TopVia2 array overlapped the landing's array.
  The flank's own array is left out where the landing's serves it.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations
     - On
   * - First
     - 402
     - TopVia2, TopMetal1, TopMetal2
   * - Cut arrays split around the ring's
     - 22
     - TopVia2 (AVSS), TopMetal1 (VSS), TopMetal2 (VDD pads)
   * - All four fixes
     - 0
     -

Global routing went from 145 tracks of overflow, at (1303, 1389) in the central
channel between the two template halves, to one track, once the layer
adjustments came down to 0.5, 0.4, 0.3, 0.15 and 0.15 on Metal1 to Metal5. The
detailed router takes under a minute here, so nothing is gained by starving it.
