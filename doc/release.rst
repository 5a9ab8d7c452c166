Kauri-TRN release 1.0
=====================

Release 1.0 hands the chip to chip integration and to the package and board
teams: the GDS with seal ring and fill, the monitor views, the pad list in
package order, and the timing and IR reports. The release layout is built by
``make signoff`` from a clean checkout of commit 405c130, and every later commit
up to the tag changes records and documents only, so a clean checkout of the tag
builds the same layout byte for byte (the final DEF of run 012 equals that of
the checkout in which the ECO was tried). ``make views`` writes the hand-off
folder from the same layout (integration notes, Hand-off).

What is signed off
------------------

The chip is not signed off. The whole sign-off of the release layout (run 012,
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 405c130) ends
SIGNOFF OPEN, with 28 checks passed and the mutant bar open. Its figures are in ``runs/signoff.csv`` and its report lines in
``runs/012-release.rst``. In short:

- Timing passes in both modes at three corners with extracted parasitics and 5%
  OCV: setup +0.215 ns func and +0.588 ns shift at slow, hold +0.017 ns at
  fast; clock slew (130.8 ps against 150 at typical), port skew, electrical
  limits and the SDC audit pass.
- The final netlist is proved equal to the synthesised one and matches the RTL;
  the bench passes on the RTL and on both netlists; coverage is 99.8% of lines
  and 98.7% of branches.
- The GDS with seal ring and fill has no marker of the kit's main deck or its
  density deck, and LVS passes 27 of 27 items.
- Power at the workload is 124.4 mW (46.4 mW in the clock network); the static
  drop is 3.97 mV on VDD, 3.78 mV on VSS, 2.36 mV on AVDD and 2.03 mV on AVSS.
- The project's own checks pass on the release layout: floorplan (53.97%),
  clock tree (clk registers 1.902 to 2.352 ns from the pad, spread 0.450 ns, on
  the sign-off's extracted wires), monitor zone, monitor supply, pad list,
  supply feed points, scan shift of all eight chains and the four-state reset
  check, each with its bad case.

What is not
-----------

- Mutants: 24 of 30 caught over all modules against 26 (16 of 20 in control
  logic passes). The six survivors are explained in ``signoff/pending``. Since
  run 013 (the same layout, the kit's pad libraries read as installed) the row
  starts with 'tool:': the check ends its proofs at 20 s and its set-aside
  analysis at 19 s of processor time at patience 4 and at 16 alike, so four
  survivors stay undecided. Two of them only add SRAM reads while idle, which
  ``make bench`` catches with probes inside the design (two bad cases in
  ``make ci``); two change no output from a start of zeros. The other two are
  the bench's own: the pixel FIFO's full flag at fills that the specified rates
  never reach, and the abort marker one pix_clk later. With the four cleared
  the check would draw four more mutants, whose outcome is unknown.
- The release bars: ``signoff run signoff/kauri_trn.toml --release`` in the
  checkout of run 012, with the record that run wrote, ends SIGNOFF FAIL: 29
  checks pass (the record check among them, 19 of 19 figures) and mutants fail,
  since the release bars allow nothing open.
  The command refuses ``--record`` and ``--release`` in one run, so the record
  run and the release run are two whole runs of the same layout.
- The cell count is well over the specification's estimate of about 32,000
  (``runs/001-lanes.rst``).

Hand-off
--------

The GDS is ``build/kauri_trn/6_final.gds`` of the release build, with seal ring
and fill. The monitor views are ``views/``. The pad list in package order is
``doc/pads.rst``, written from the layout and unchanged by the ECOs. ``make
views`` writes the LEF abstract, Liberty and SPEF at three corners, the netlist,
the SDC of each mode, the timing summaries, the clock tree report and the IR
report into ``build/kauri_trn/views/``; the hand-off run of the release layout
is recorded in ``runs/012-release.rst``. None of the build is committed; every
file rebuilds from the release commit.

The annotated tag ``v1.0`` marks the commit that records run 012. It was first
set on bd6f7da, before the clock leaf ECO, whose layout missed the clk spread;
it was moved to the release layout's record.
