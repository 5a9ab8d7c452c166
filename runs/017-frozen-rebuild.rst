Run 017: the frozen release 1.2 database rebuilt from its commit
===============================================================

Release 1.3 is an ECO on release 1.2's routed database, so that database must
come back from the committed files alone. A clean clone of 100a5f5 (the last
commit of release 1.2) ran ``make gds THREADS=8`` in an empty build folder on
this machine: synthesis, floorplan, placement, the clock trees and their
balance, routing, the final stage with its ECO, and the GDS with seal ring and
fill, in about 8 minutes. Its outputs were compared with the build that runs/015
and runs/016 judged.

.. code-block:: text

   file              rebuilt            release 1.2 build   (first 16 digits of sha256)
   1_synth.v         db9ad66ceb3ea76d   db9ad66ceb3ea76d
   6_final.def       14acc07ed62e2c12   14acc07ed62e2c12
   6_final.v         0bcdff98b79cf461   0bcdff98b79cf461
   scan_chains.txt   f54f757bc0e598c9   f54f757bc0e598c9
   6_final.gds       b3a5cd8c84e6b0b7   a22cddfd0f07b32f
   xor: 0 differing shapes over 59 layers

The netlists, the routed DEF and the chain list are equal byte for byte. The
two GDS files have the same size and differ in bytes, the date records among
them; a KLayout XOR of every layer of the two finds no differing shape.

The ECO stage reads this database (``6_final.odb``) and nothing else of the
frozen flow. Its DEF is also the ``[frozen]`` start of both ECO configurations.

Not checked: the ``.odb`` files were not compared, since the router's database
holds run-time data; the DEF written from it is what the sign-off reads.
