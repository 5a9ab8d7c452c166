Kauri-TRN releases
==================

Release 1.6
-----------

Release 1.6 is release 1.5's RTL laid out again after two faults of its layout
that its sign-off did not show (runs/029). The chip's pins, registers, pads,
outline and macro places are unchanged.

- Pad timing: every corner read the pad cells from two libraries, and the arcs
  timed were those for a 1.35, 1.5 or 1.65 V core. Synthesis, layout and
  sign-off now read the pad libraries at the core's own supply, with each cell
  defined once at each corner, which ``make check_liberty_once`` and ``make
  check_liberty_signoff`` check.
- Analog pads: the cut arrays of each pad's strap landing came 0.195 um from
  the pad cell's own Via2 array (V2.b, V2.b1). They now start 0.5 um above the
  pad's edge. The kit's decks on a window of the four pads find no V2 marker.
- irq: its pad is about 0.4 ns slower at the 1.08 V corner, so the irq register
  takes its clock from the clock pad's own net, 0.64 ns after the pad at slow.
- ECO: each added or widened cell goes into the nearest stretch of decaps and
  empty sites that fits it. The pixel reset synchronizer's first stage has one
  delay cell in place of two, one more pose shadow bit has one, and two cells
  of a Harris gradient fan-out are larger.

The commits:

- Layout: built and signed off from a clean clone of 46fa1d0 (run 029).
- Record: 9b5bf45 (``runs/signoff.csv``, rows ``kauri_trn`` and
  ``kauri_trn_133``).

What is signed off: at 120 MHz (``signoff/kauri_trn.toml``, extra rules on)
SIGNOFF OPEN with 28 checks passed and only the mutant bar's 'tool:' row open
(25 of 30 against 26), setup +0.438 ns, hold +0.004 ns, power 103.44 mW
against 105; at 133 MHz SIGNOFF OPEN with 25 passed, open the locked monitor test at 7.5 ns
and the runs that stop on it, setup +0.023 ns at the irq port, power
107.41 mW.
CI passed on 8812702.

Release 1.5
-----------

Release 1.5 repairs three defects of the RTL that legal input reached, and
lays the chip out once more from the repaired RTL with the release 1.4 flow.
Pads, pin order, outline, macro places and the spare groups are release 1.4's.
The final stage ECO puts two more delay cells ahead of the pixel reset
synchronizer's second stage and one pose shadow bit (runs/025).

At the pins and registers:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - Release 1.4
     - Release 1.5
   * - Camera frame under way when ``rst_n`` rises
     - taken as a new frame from the first high sample of ``pix_fv``: results
       for a frame whose rise was never seen, or with ``map_sel`` high the
       rest of the frame written into the map
     - ignored until ``pix_fv`` falls and rises again; a rise sampled on the
       first falling ``pix_clk`` edge after the receiver leaves reset is still
       accepted
   * - First SPI transaction after ``rst_n``
     - could be misframed when ``spi_cs_n`` fell three ``clk`` cycles after
       ``rst_n`` rose, and a read taken as a write
     - may start three ``clk`` cycles after ``rst_n`` rises; one that starts
       earlier is taken whole or ignored whole
   * - ``HARRIS_THRESHOLD``, ``VAR_FLOOR``, ``SCORE_MIN``
     - compared as they stood, so a write during a frame applied mid-tile
     - taken when a camera frame is accepted; a write applies from the next
       camera frame, and reads back at once
   * - ``ID``, other registers, pins, pads, port timing
     - 
     - unchanged (``ID`` 0x4B54_0C02)

The commits:

- Layout: the RTL of afbb91b with the flow settings of 242e9db, signed off from
  a clean clone of fda3ac3 (run 026).
- Record: db90fb7 (``runs/signoff.csv``, rows ``kauri_trn`` and
  ``kauri_trn_133``).

What is signed off: at 120 MHz (``signoff/kauri_trn.toml``, extra rules on)
SIGNOFF OPEN with 28 checks passed and only the mutant bar's 'tool:' row open
(25 of 30 against 26), power 103.61 mW against 105; at 133 MHz SIGNOFF OPEN
with 25 passed, open the locked monitor test at 7.5 ns and the runs that stop
on it, power 107.6 mW. The release runs (``--release``, run 027) fail on
those pending rows alone, with 29 checks passed at 120 MHz and 26 at 133 MHz.
The directed tests of the three repairs and of two mutant survivors pass at
both grades' clocks, and CI runs them.

A later sign-off of the same layout (run 028, clean clone of 3bfd86d, whose
final DEF equals run 026's) gives the same verdicts and record. It feeds the
static drop analysis at the pad ends of each core pad's straps to the ring, so
the straps are in its figures (VDD 3.14 mV, VSS 2.93 mV). The threshold test
now fails a frame that takes a write made during it, as the interface's
Ordering requires, and CI applies it to RTL whose threshold copies follow the
host's values.

The release 1.3 ECO's scripts, patches and configurations stand in ``eco/``,
outside the build and CI; they run at commit 89966f2. Release 1.4 stays
buildable from its commit 3681d9c.

Release 1.4
-----------

Release 1.4 is a new base for production. It carries the release 1.3 function
in its own RTL and changes nothing at the pins and registers beyond what
release 1.3 changed (``CONTROL.monitor_single``, ID version 0x02). In the
layout: the clock tree is built to a derived clk spread with smaller leaf
buffers (plan, Power plan), 47 groups of spare cells stand on a 250 um grid and
beside the register file and the SPI slave, the front-end fill draws each
GatPoly bar across its Activ square on one lattice, and each 60 um TopMetal2
pad strap on the north and south sides is two 27.5 um straps. Pads, pin order,
outline and macro places are release 1.3's.

The commits:

- Layout: 3681d9c, signed off from a clean clone (run 024); its last flow
  input changed in 466413f.
- Record: ba37956 (``runs/signoff.csv``, rows ``kauri_trn`` and
  ``kauri_trn_133``).

What is signed off: at 120 MHz (``signoff/kauri_trn.toml``, extra rules on)
SIGNOFF OPEN with 28 checks passed and only the mutant bar's 'tool:' row open,
power 102.69 mW against 105; at 133 MHz SIGNOFF OPEN with 25 passed, open the
locked monitor test at 7.5 ns and the runs that stop on it, power 106.58 mW.
The release runs (``--release``) were not run on this layout.

Releases 1.2 (100a5f5) and 1.3 (89966f2) stay buildable from their commits.
They were signed off against the release 1.0 bench, which their records name.
From their commits the lock check now reads ``tb/kauri_tb.sv`` and
``tb/reset_xcheck_tb.sv`` as changed, since the lock holds the release 1.3
bench.

Release 1.3
-----------

Release 1.3 adds single monitor conversions (``CONTROL.monitor_single``, bit 5)
and raises the ID version to 0x02, as a functional ECO on the routed database
of release 1.2 (plan, Release 1.3: single monitor conversions). Nothing of
release 1.2's layout moves: seven cells are added in room taken from fill and
decap cells, 20 nets are routed again, and the pads, pins, outline, placement
and clock tree are release 1.2's, with the new register as one more sink of an
existing clock leaf.

At the pins and registers:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - Release 1.2
     - Release 1.3
   * - ``ID``
     - 0x4B54_LL01
     - 0x4B54_LL02
   * - ``CONTROL[5]``
     - reads 0, writes ignored
     - ``monitor_single``, RW, reset 0
   * - ``CONTROL.monitor_enable``
     - changed by host writes only
     - also cleared by the end of a conversion while ``monitor_single`` is set
   * - Pins, pads, port timing
     - 
     - unchanged

The commits:

- Frozen design: 100a5f5 (release 1.2; its layout is built from 1340277 and
  rebuilds byte for byte from a clean checkout of 100a5f5, runs/017).
- ECO: 89966f2, the last commit that changes an input of the ECO layout
  (``eco/``, the ECO stage's make rules).
- Record: 736336b (``runs/signoff.csv``, rows ``kauri_trn_eco`` and
  ``kauri_trn_133_eco``).

What is signed off
~~~~~~~~~~~~~~~~~~

The chip is not signed off. The whole sign-off of the ECO layout (run 019,
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 89966f2) ends:

- 120 MHz grade (``signoff/kauri_trn_eco.toml``): SIGNOFF OPEN, 27 checks
  passed; open are the mutant bar, two of the kit's extra design rules and the
  105 mW power goal.
- 133 MHz grade (``signoff/kauri_trn_133_eco.toml``): SIGNOFF OPEN, 26 checks
  passed; open are the locked bench's monitor test at 7.5 ns and the gate
  simulations, coverage and mutant runs that stop on it, as in release 1.2.

In short, at 120 and at 133 MHz:

- The frozen check passes at both: ports, pins, pin order, outline, placement
  and clock tree are release 1.2's, the new register being the tree's one new
  sink. The ECO's targets are met: 7 cells added, 0 moved, 0 removed, 20 nets
  routed again.
- Equivalence with the synthesis of the patched RTL and the RTL check against
  the patched RTL pass, as do crossings, structure and size.
- Timing passes in both modes at three corners as in release 1.2: setup at
  slow +0.704 and +0.032 ns in func, +0.670 ns in shift, hold +0.009 ns.
  The change's own paths have 2.4 ns and more of setup slack at 7.5 ns.
- The bench passes on the patched RTL and on both netlists, the
  single-conversion run at both grades, and at 120 MHz coverage (99.75% of
  lines, 98.69% of branches) too. LVS (27 of 27) and the main design rule deck
  with density pass.
- Power at the workload, with the line buffer SRAMs' accesses counted, is
  110.47 mW at 120 MHz and 115.19 mW at 133 MHz (runs/019 gives why the earlier
  figures were 6.2 and 7.3 mW low). Static drop 5.13 and 5.59 mV on VDD, 3.19
  and 3.38 mV on VSS, 2.36 mV on AVDD and 2.03 mV on AVSS.
- The project's own checks pass on the ECO layout: floorplan (53.0%), clock
  tree (spread 0.451 ns, every SRAM lead within bounds, result port registers at
  3.385 ns), monitor zone and supply, pad list, supply feed points, scan shift of
  all eight chains (chain 2 with the new register, 14 lockup latches in all),
  the four-state reset check with ID 0x02, and the SRAM power figures of both
  configurations.
- ``make eco-views``: every timing summary of both grades reports nothing
  missed, and the IR report nothing over its limit.

What is not
~~~~~~~~~~~

- Power at 120 MHz misses the 105 mW goal (110.47 mW). Release 1.2's 104.25 mW
  left out about 6.2 mW of line buffer accesses, so that release missed it too.
- The kit's extra rules, run once on this layout: GFil.j (92,676 places where
  a GatPoly fill bar of the project's fill ends on or just inside an Activ fill
  square) and Slt.c.TM2 (23 TopMetal2 connections of 60 um between the pads and
  the core ring). Both come from the frozen fill script and pad ring.
- Mutants: 24 of 30 against 26 (16 of 20 passes), a 'tool:' row; one new
  survivor in the changed control draw, which changes no output.
- The locked bench's monitor test at 7.5 ns, and the runs at that grade that
  stop on it.
- The release bars: ``signoff run ... --release`` at the record commit
  736336b ends SIGNOFF FAIL at both grades on the items above alone, with 28
  checks passed at 120 MHz and 27 at 133 MHz, the record check (19 of 19
  figures) among them at both. The release leaves out the kit's extra rules, so
  at 120 MHz their two rows have nothing under them and fail as rows to remove.

Release 1.2 stays buildable, and is signed off, from its commit 100a5f5
(``make signoff-frozen``; run 016).

Release 1.2
-----------

Release 1.2 adds a 133 MHz grade of the same die: one layout that signs off at
120 MHz under the specification's limits and at 133.3 MHz (7.5 ns) under the
grade's (``signoff/kauri_trn_133.limits.toml``). The function, pads, package,
outline and testbench are those of release 1.1 (plan, Speed grades; runs/015):

- the core period is set once for each grade (``CLK_PERIOD`` of the functional
  constraints), and every figure derived from it follows it; the pixel FIFO's
  Gray pointers are bounded at 7.0 ns at both grades;
- synthesis and layout run at 7.5 ns, which gave the correlator and harris
  arithmetic the faster adders they needed;
- each SRAM's clock leads its own read registers by 0.2 to 1.2 ns (0.282 to
  0.646 ns measured), and each read register sits at its macro's data pin with
  no cell between; the clock tree check measures both;
- the normalizer's operand select is a 9-bit register (plan, RTL freeze), with
  no added cycle;
- three delay cells ahead of the pixel reset synchronizer, and a clock leaf
  table read from this layout (179 leaves);
- the hand-off views extract as the sign-off does, and their summaries miss
  nothing at either grade.

The release layout is built by ``make signoff`` from a clean checkout of commit
1340277; later commits of the release change configurations, view scripts,
records and documents, none of them an input of a layout stage, and the clean
clone of run 016 rebuilt a final DEF byte for byte that of the working build.
The run's record is commit 90164ff (``runs/signoff.csv``, both grades).

What is signed off
~~~~~~~~~~~~~~~~~~

The chip is not signed off. The whole sign-off of the release layout (run 016,
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone) ends:

- 120 MHz grade (``signoff/kauri_trn.toml``, from commit a3ec39d): SIGNOFF OPEN,
  28 checks passed, the mutant bar open as in release 1.1.
- 133 MHz grade (``signoff/kauri_trn_133.toml``, from commit 1d80adf): SIGNOFF
  OPEN, 25 checks passed; open are the locked bench's monitor test at 7.5 ns
  and the gate simulations, coverage and mutant runs that stop on it.

In short, at 120 and at 133 MHz:

- Timing passes in both modes at three corners with extracted parasitics and
  5% OCV: setup at slow +0.704 and +0.032 ns in func, +0.670 ns in shift; hold
  +0.009 ns at fast at both. Clock slew 138.6 ps against 150 at typical; port
  budgets, crossings, electrical limits and the SDC audit pass at both.
- Equivalence, LVS (27 of 27) and the design rule decks with density pass;
  gate simulation and coverage (99.75% of lines, 98.69% of branches) pass at
  120 MHz.
- Power at the workload is 104.25 mW at 120 MHz, under the goal of 105 mW
  (26.1 mW in the clock network, 1.67 mW over release 1.1: balance and leaf
  cells for the SRAM leads and the wider spread of the new tree), and
  107.92 mW at 133 MHz (28.9 mW in the clock network; runs/016 breaks both down). Static drop 4.93 and 5.36 mV on VDD, 2.91 and 3.07 mV
  on VSS, 2.36 mV on AVDD and 2.03 mV on AVSS.
- The project's own checks pass: floorplan (53.0%), clock tree (clk registers
  1.977 to 2.428 ns from the pad, spread 0.451 ns; result port registers at
  3.385 ns and the monitor interface at 3.004 ns; every SRAM lead within its
  bounds), monitor zone, monitor supply, pad list, supply feed points, scan
  shift of all eight chains and the four-state reset check, each with its bad
  case.
- ``make views`` for both grades: every timing summary reports nothing missed,
  and the IR report nothing over its limit (integration notes, Hand-off).

What is not
~~~~~~~~~~~

- Mutants: 24 of 30 against 26 (16 of 20 in control logic passes), a 'tool:'
  row, as in release 1.1; the normalizer's new register added no survivor.
- The locked bench's monitor test fails at 7.5 ns (``tb/pending``): a conversion
  ends every 840 ns, and the next one ends between the test's clearing write and
  its look at irq. The release 1.1 RTL fails it the same way at 7.5 ns. Gate
  simulation, coverage and the mutant check at the 133 MHz grade stop on it.
- The release bars: ``signoff run ... --release`` in the clean clone at the
  record commit 90164ff ends SIGNOFF FAIL at both grades on the items above
  alone, with 26 checks passed at 133 MHz and 29 at 120 MHz, the record check (19 of 19
  figures) among them at both.
- The spread budget of 0.5 ns was kept without a derivation.

Release 1.1 stays buildable from its commit 858678e; release 1.0 from aefe15c.

Release 1.1
-----------

Release 1.1 brings the chip's power at the workload down from 124.4 mW to
102.6 mW with the same RTL, testbench, pads, package and outline. Only the
clock trees changed (plan, Clock trees; runs/014):

- the tree builder clusters the clock gate copies as it clusters registers,
  eight within 60 um, where it had taken them for macros and clustered them
  in fours over up to 1.5 mm;
- the leaf buffers are ``sg13g2_buf_4`` without dummy loads, where every leaf
  was an ``sg13g2_buf_16`` with them, and the tree inside is ``sg13g2_buf_8``;
- delay that every leaf under a tree net needs goes once ahead of that net's
  driver, so that 1,780 balance cells do what 2,959 did;
- the clock leaf table of the final stage's ECO is read from the new routed
  layout and its sign-off extraction: 52 leaves and 50 cells, where release
  1.0 needed 286 leaves and 305 cells;
- the final stage's two adder resizes of run 010 are gone: their instances are
  not in the new layout, and setup passes without them.

The sign-off reads the kit's pad libraries as installed and the analog pad by
a view of the project's own (integration notes, Supplies), as run 013 did for
release 1.0's layout. The release layout is built by ``make signoff`` from a
clean checkout of commit 858678e; every later commit of the release, up to
f4e4845, changes records, documents and a report script only. ``make views`` writes the hand-off folder from the
same layout.

What is signed off
~~~~~~~~~~~~~~~~~~

The chip is not signed off. The whole sign-off of the release layout (run 014,
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 858678e) ends
SIGNOFF OPEN, with 28 checks passed and the mutant bar open. In short:

- Timing passes in both modes at three corners with extracted parasitics and
  5% OCV: setup +0.262 ns func and +0.677 ns shift at slow, hold +0.027 ns at
  fast; clock slew 134.9 ps against 150 at typical; port budgets, crossings,
  electrical limits and the SDC audit pass.
- Equivalence, gate simulation, the bench on the RTL and netlists, coverage
  (99.8% of lines, 98.7% of branches), LVS (27 of 27) and the design rule
  decks with density pass.
- Power at the workload is 102.6 mW, 24.6 mW of it in the clock network, under
  the release's goal of 105 mW; the stretch of 100 mW is not met. 32.7 mW of
  the figure is the kit's 15 pF on the analog pads' open padres pins. The
  static drop is 2.76 mV on VDD, 2.87 mV on VSS, 2.36 mV on AVDD and 2.03 mV
  on AVSS.
- The project's own checks pass: floorplan (53.0%), clock tree (clk registers
  1.909 to 2.359 ns from the pad, spread 0.451 ns, on the sign-off's extracted
  wires; the result port registers at 3.446 ns and the monitor interface at
  2.850 ns, under 3.5 ns), monitor zone, monitor supply, pad list, supply feed
  points, scan shift of all eight chains and the four-state reset check, each
  with its bad case.

What is not
~~~~~~~~~~~

- Mutants: 24 of 30 caught over all modules against 26 (16 of 20 in control
  logic passes), as in release 1.0, since the RTL and the bench are unchanged.
  The ``kauri_trn:mutants`` row is a 'tool:' row: the check ends its proofs at
  20 s and its set-aside analysis at 19 s of processor time at any patience,
  so four survivors stay undecided; the bench's own two are explained there.
- The release bars: ``signoff run signoff/kauri_trn.toml --release`` in the
  checkout of run 014, with the record that run wrote (commit e16ea8b), ends
  SIGNOFF FAIL: 29 checks pass (the record check among them, 19 of 19
  figures) and mutants fail, since the release bars allow nothing open.
- The spread budget of 0.5 ns was kept: no derivation from the timing paths
  was made, so the gate copies and balance cells that it costs (10.7 mW) stay.
- The hand-off timing summaries read hold at fast -0.001 ns on one SRAM data
  pin on the views' own extraction, where the sign-off reads +0.028 ns
  (integration notes, Timing summaries).
- The cell count is well over the specification's estimate of about 32,000
  (``runs/001-lanes.rst``).

Release 1.1 is built from commit 858678e (its layout) and recorded by commit
e16ea8b (``runs/signoff.csv`` of run 014); its documents end at f4e4845. Release
1.0 stays buildable from commit aefe15c: ``make gds`` in a clean clone of that
commit gave a final DEF byte for byte that of run 013, whose sign-off gave
release 1.0's figures (runs/014-clock-power.rst). Tags were set on these commits
in the working copy but do not travel with the repository, so the commits are
named here by hash.

Release 1.0
-----------

Release 1.0 hands the chip to chip integration and to the package and board
teams: the GDS with seal ring and fill, the monitor views, the pad list in
package order, and the timing and IR reports. The release layout is built by
``make signoff`` from a clean checkout of commit 405c130, and every later commit
of the release, up to aefe15c, which records its release run (the whole run is
recorded by 9e76082), changes records and documents only, so a clean checkout
of aefe15c builds the same layout byte for byte (the final DEF of run 012 equals that of
the checkout in which the ECO was tried). ``make views`` writes the hand-off
folder from the same layout (integration notes, Hand-off).

What is signed off
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~

The GDS is ``build/kauri_trn/6_final.gds`` of the release build, with seal ring
and fill. The monitor views are ``views/``. The pad list in package order is
``doc/pads.rst``, written from the layout and unchanged by the ECOs. ``make
views`` writes the LEF abstract, Liberty and SPEF at three corners, the netlist,
the SDC of each mode, the timing summaries, the clock tree report and the IR
report into ``build/kauri_trn/views/``; the hand-off run of the release layout
is recorded in ``runs/012-release.rst``. None of the build is committed; every
file rebuilds from the release commit.

Release 1.0 is built from commit 405c130 and recorded by commits 9e76082 (run
012) and aefe15c (its release run).
