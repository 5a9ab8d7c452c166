Run 023: the kit's extra design rules on the first GDS of the new base
======================================================================

Release 1.3's layout broke two of the kit's extra rules: GFil.j 92,676 times
(GatPoly fill bars ending on or just inside Activ fill squares of another
grid) and Slt.c.TM2 23 times (the 60 um TopMetal2 straps between the north and
south pads and the core ring). The new base draws each Activ fill square with
its GatPoly bar across it on one lattice, passing it by 0.8 um a side, and
each pad strap as two 27.5 um straps 5 um apart (plan, Fill; plan, Power).

The first GDS of the new base (layout b of runs/022, built by commit eb82f1d)
was judged with the 120 MHz configuration's deck settings, extra rules on:
``signoff run --only drc`` from a copy of the layout, in a folder of its own.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2838 s
         note: not counted: 851 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. code-block:: text

   rule set            release 1.3 (run 019)   new base
   extra, GFil.j       92,676                  0
   extra, Slt.c.TM2    23                      0
   other extra rules   0                       0
   front, wells        0                       0
   density             0                       0
   back (Pad.fR, in the kit's pad cells, not counted)   851   851

The fill script's own density figures on that GDS passed every window (Activ
41.75% global, lowest window 37.72%; GatPoly 18.84%). The 851 Pad.fR markers
are the kit's recommended exit length where a bond pad meets its I/O cell, the
same count as in release 1.3; the sign-off leaves them out as inside black
boxes.

The final layout's whole sign-off runs the extra rules again (runs/024).
