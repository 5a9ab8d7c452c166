Run 013: the release layout with the kit's pad libraries read as installed
==========================================================================

What ran
--------

#. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
   bf8f439, on a new machine with no earlier build. The flow built the chip
   from the RTL to the filled GDS, then the whole sign-off and the project's
   own checks ran. Synthesis, layout and sign-off read the kit's pad libraries
   as installed and the project's own view of ``sg13g2_IOPadAnalog``
   (integration notes, Supplies); the derived copies of the kit's libraries
   are gone. The layout is that of release 1.0: every figure below equals run
   012's, and the record that the run wrote (``runs/signoff.csv``) is byte for
   byte the committed one.
#. ``signoff run signoff/kauri_trn.toml --only mutants`` in the same checkout,
   with ``patience = 16`` in place of 4 in a scratch copy of the configuration
   (not committed), to see whether the limits of the mutant check's proofs move
   with patience.
#. ``scripts/power_breakdown.tcl`` on the run's own power inputs (its layout,
   typical SPEF and workload activity), for the breakdown below.

Sign-off verdict (step 1)
-------------------------

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench 11/11, antenna, parasitics,
         electrical 19/19, crossings 11/11, corners 12/12, slack 42/42, grid 15/15,
         equiv 6/6, coverage 3/3, clocks 16/16, constrained 19/19, exceptions 3/3,
         sdc 22/22, macros 27/27, rtl 7/7, power 5/5, ir 4/4, routing 6/6,
         gatesim 12/12, drc 3/3, lvs 27/27, goals 3/3
   OPEN  mutants      1 of 2 items passed, 1568 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   notes on the analog pad:
         cells inside analog_monitor, sg13g2_IOPadAnalog are not counted
         paths that touch sg13g2_IOPadAnalog are estimates: the timing views are typical only
         timed by the project's Liberty views as given, not flat: sg13g2_IOPadAnalog, analog_monitor
   figures: synth_cells=44471 cell_area_um2=1.0776e+06 wire_length_um=3.1687e+06
            power_mw=124.43 period_ns=8.333 setup_slack_ns=0.2153 hold_slack_ns=0.016564
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

The chip is not signed off. Every check that the pad view moves passes:
gatesim 12/12, equiv 6/6, structure, power 5/5, ir 4/4, slack 42/42 with
corners and electrical, and lvs 27/27. No item fails for the pads, so no
'tool:' row and no stand-in check is needed for them.

The project's own checks passed as in run 012: utilization 54.0%, floorplan,
clock tree (clk registers 1.902 to 2.352 ns from the pad, spread 0.450 ns, on
the run's extracted wires), monitor zone, monitor supply (2.36 mV AVDD, 2.03 mV
AVSS), pad list, supply feed points, scan shift (8 passed, 0 failed) and the
four-state reset check, and each layout check's bad case failed as it must.

The mutant check's limits (steps 1 and 2)
-----------------------------------------

The same six survivors as in runs 010 to 012. In both runs each equivalence
proof and each set-aside analysis runs under a fixed processor time limit;
patience 16 changes neither. From ``mutants/proofs/`` of each run (paths
shortened):

.. code-block:: text

   patience = 4 (step 1)
   proof0.log.cmd    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof0.blif; strash; miter proof.aig;
                     scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   proof0.log        0 bytes          proof4.log   0 bytes          proof19.log  0 bytes
   proof18.log       No output failed in 7 frames.  Time =     0.01 sec
                     Reached limit on the number of timeframes (8).
   spread0.log.cmd   prlimit --cpu=19 --core=0 yosys-abc -c 'read_blif spread0.blif; strash; scleanup;
                     &get; &lcorr; &scl; &put; pdr'
   spread0.log       26 : ... 533   160   407     17.56 sec      (last line, no verdict)
   spread4.log       14 : ... 721                   217   285     17.56 sec      (last line, no verdict)
   spread18.log      Output 0 of miter "spread" was asserted in frame 2.  Time =     0.01 sec
   spread19.log      Output 0 of miter "spread" was asserted in frame 11.  Time =     0.52 sec

   patience = 16 (step 2, 291 s)
   proof{0,4,18,19}.log.cmd   prlimit --cpu=20 ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500
   proof{0,4,18,19}.log       0 bytes each
   spread{0,4}.log.cmd        prlimit --cpu=19 ... pdr
   spread0.log       26 : ... 596   286   409     20.31 sec      (last line, no verdict)
   spread4.log       14 : ... 665                   209   279     19.78 sec      (last line, no verdict)
   spread18.log      Output 0 of miter "spread" was asserted in frame 2.
   spread19.log      Output 0 of miter "spread" was asserted in frame 11.
   fail all: 80 % (at least 85), 24 of 30 caught; the same six survivors

Survivors 0 and 4 only add SRAM reads while idle; the check sets such a mutant
aside once its analysis shows it, and the analysis was stopped with no verdict
in both runs. Survivors 18 and 19 change no output from a start of zeros; the
proofs that would show it ended undecided. The ``kauri_trn:mutants`` row now
starts with 'tool:' and says this. The SRAM probes of ``make bench`` stand in
for 0 and 4: ``make bench_selftest``, part of ``make ci``, applies each
mutation to a copy of the RTL and the probe bench fails on it:

.. code-block:: text

   ERROR at 521.095 us: after the one-line frame: 296 SRAM accesses while idle
     window buffer 0: 296 reads, 0 writes
   ERROR at 521.095 us: after the one-line frame: 296 SRAM accesses while idle
     map bank 1: 296 reads, 0 writes
   bench rejected both idle reads

Power of the release layout, by what spends it (step 3)
-------------------------------------------------------

``POWER_RUN=build/signoff/kauri_trn SDC=constraints/func.sdc OUT=... openroad
-exit -no_init scripts/power_breakdown.tcl``: the sign-off's libraries, layout,
typical SPEF and workload activity, so the total is the sign-off's figure. The
clock network is the first four rows, 46.4 mW. Register clock is the flops'
and latches' internal power with only their clock pins toggling; each leaf
driver carries the switching power of the clock pins that it drives.

.. code-block:: text

   group            cells   internal  switching  leakage   total (mW)
   clock gates       1915      4.121      0.691        -      4.813
   clock tree        2001     20.829      9.120        -     29.949
   clock balance     2959      7.651      3.272        -     10.923
   clock leaf eco     305      0.431      0.291        -      0.721
   register clock    8060     13.960          -        -     13.960
   sram                12     15.948      0.038        -     15.986
   pads               120      1.061     36.016        -     37.076
   data logic      220592      3.497      3.768        -      7.265
   leakage              -          -          -    3.732      3.732
   total                                                    124.425

The clock tree row is mostly the 760 leaf buffers, all ``sg13g2_buf_16``
(about 16 mW), with the tree builder's dummy loads (about 2.2 mW). The pads'
switching power is mostly the four analog pads: each one's open ``padres`` pin
carries the kit's 15 pF at the default activity of power analysis, about 8.2 mW
a pad and 32.7 mW in all, for a pin that joins nothing (integration notes,
Supplies). Leakage includes the decaps and the monitor's 3.6 mW, which its
Liberty gives as leakage (3 mA of AVDD); the cells' own leakage is about 0.13 mW.
