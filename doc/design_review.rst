Plan review
===========

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case. The table keeps each
fault, its severity, the change made and the test or run that covers it. A
second reading of the plan added the last three rows.

Tests are runs of the chip testbench (``+test=NAME``); runs are flow or
sign-off steps recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Pose torn across a frame start: pix_fv rises after two of the four or
       more pose writes, and the whole frame is warped with a half-new pose and
       no flag.
     - serious
     - Shadow, staged and active pose sets; a commit stages the shadow set,
       an accepted frame start copies only a pending staged set, a commit in
       the copy cycle applies to the next frame; pose sequence in STATUS.
     - collisions (pose writes straddling a frame start, commit in the
       frame-start cycle)
   * - 2
     - Patch column one row high: at row r+8 the buffer holds rows r-8 to
       r+7, not the patch rows r-7 to r+8; capturing at r+9 fails for a
       corner at row 503.
     - serious
     - The column is 15 buffer rows (r-7 to r+7) plus the live pixel (r+8),
       rotated so that byte 0 is row r-7.
     - workload and limits (templates behind every result compared with the
       model, corner at row 503 in tile 24)
   * - 3
     - A reset synchronizer on spi_sclk sees no edges while spi_cs_n is high,
       so the first transaction after reset loses two command bits and can
       turn a read into a write.
     - serious
     - No synchronizer on spi_sclk; the shift logic is reset while spi_cs_n
       is high, and after a chip reset until clk arms it on a chip select seen
       high, which a low chip select in the next two clk edges undoes.
     - spi_after_reset of the directed testbench (first read of ID three clk
       cycles after rst_n rises, at 16 phases of the release and three sclk
       leads, at both grades); resets (after a cs_n high period, rst_n
       released mid-transaction)
   * - 4
     - A pixel receiver soft reset zeroed the write pointer while the read
       side stayed, so stale entries were replayed with their markers; a
       matcher reset left the receiver writing into a FIFO whose reader was
       in reset.
     - serious
     - FIFO pointers reset only by rst_n; both soft resets reach pix_clk and
       stop writes until the next pix_fv rise; markers travel in the FIFO
       words; the clk side discards until a new start of frame.
     - resets (each soft reset with the FIFO not empty in mid-frame, a frame
       in the first cycle after release)
   * - 5
     - A flat sub-window (variance 0) ties every later candidate at 0 = 0,
       wins and divides by zero; squaring the correlation lets an
       anti-correlated offset win.
     - serious
     - Offsets below a variance floor or with a correlation of zero or less
       are never candidates; signed cross-multiplied comparison; the peak
       starts empty; no candidate gives flat_window and score 0.
     - limits (flat region at (-4, -4) with the true match at (0, 0), an
       anti-correlated window)
   * - 6
     - A frame that ends after row 300 never finishes bands 2 and 3, so 16
       results stay due and every later frame is discarded; a 520-pixel line
       wraps the column counter and overwrites columns 0 to 7.
     - serious
     - The fall of pix_fv always closes the frame; unfinished tiles report
       no_corner and short_frame; counters saturate at 511 and extra pixels
       are dropped and counted.
     - limits (a 520-row frame with a 520-pixel line, a 300-row frame, each followed by a frame checked in full)
   * - 7
     - Template and window macros turned by 90 degrees put their Metal4
       supply bars parallel to the Metal5 straps, so four SRAMs get no via.
     - serious
     - Every SRAM unrotated (R0 or MX); the floorplan redrawn.
     - floorplan check, runs/002 (1,856 SRAM supply bars, every one with a
       via); sign-off macros and grid checks, runs/006
   * - 8
     - Result registers on clk's falling edge pair with the res_clk edge at
       -3.3 ns, and a two-cycle multicycle checks 8.3 ns optimistically;
       monitor inputs from clk flops miss hold against the late mon_clk.
     - serious
     - Result registers on res_phase_clk; monitor inputs launched and outputs
       captured on mon_clk's falling edge; no multicycle on these ports.
     - sign-off timing in func at slow and fast with no multicycle,
       runs/006 (result port and monitor paths met)
   * - 9
     - The pixel pads' falling delay equals the clock pad's, so a small
       capture tree fails setup by 0.09 ns.
     - serious
     - A deliberate delay of about 2 ns in the capture clock, sampling near
       the middle of the window; equal 0.5 ns board transitions.
     - sign-off timing of the pixel inputs at slow and fast and the
       insertion measurement, runs/006 (capture flops at 2.74 ns falling
       insertion, listed as a deliberate offset)
   * - 10
     - Harris and patch capture need 0.197 mm2 in a 0.192 mm2 channel; the
       map group is 532.7 um tall; twelve pixel pads face 767 um of free
       west edge.
     - serious
     - 280 um line buffer channel, a macro-free pixel strip along the west
       edge, coordinates recomputed from the macro sizes.
     - global route at the first placed floorplans, runs/002 and runs/003
       (no overflow)
   * - 11
     - The monitor supply sized by current alone gives 8.8 ohm, 26.5 mV on
       AVDD; the analog pad's padres pin adds 587 ohm.
     - minor
     - At most about 3 ohm a rail: 60 cuts on each of Via2 to Via4 and 10 on
       TopVia1 at each pad, straps of 10 um or more, the pad pin only.
     - sign-off drop on AVDD and AVSS and the strap current-density check,
       runs/006 (2.4 and 2.0 mV, 0.30 mA/um)
   * - 12
     - Cell and latency arithmetic: 14,904 cycles at 12 lanes, the
       correlator's box sums left out of its cell count.
     - minor
     - Arithmetic corrected; LANES set from the first synthesis among its
       legal values.
     - workload (latency and throughput figures at the LANES chosen)
   * - 13
     - The falling edge through the clock pad takes 0.68 to 1.18 ns, not the
       rising edge's 0.13 ns, which the falling-edge divider sees.
     - minor
     - A stated 0.5 ns board transition on every input, insertion estimated
       for both edges.
     - insertion measurement at slow, both edges, runs/006 (clk falling
       edge 4.15 ns, over 3.5 ns: open)
   * - 14
     - Two toggles for res_clk and res_phase_clk, both reset to 0, come out
       of reset with res_phase_clk rising 4.17 ns before res_clk; timing
       analysis and an RTL bench sampling on res_clk both pass.
     - serious
     - res_phase_clk is the res_clk divider sampled on clk's falling edge,
       so its phase is fixed by construction.
     - workload (bench samples on the forwarded res_clk); netlist
       simulation of the phase
   * - 15
     - A corner at row 503 of tile 24 is final at row 506 and its window is
       full by row 509, but its patch is captured only in row 511; a
       correlator starting on a full window reads an old template.
     - serious
     - A band's landmarks are dispatched only after the line of its last
       row has ended and its captures are written.
     - limits (corner at row 503 in tile 24)
   * - 16
     - A pixel receiver reset at row 300 writes nothing more, so the matcher
       keeps its frame open with 16 results due and discards every later
       frame.
     - serious
     - The receiver writes one abort marker before stopping; the matcher
       closes the frame and sends the remaining results with no_corner and
       short_frame.
     - resets (pixel_reset in mid-frame)

Clock and pad change review
---------------------------

The change that moved the clk pad over the central channel and rebuilt the
clock trees (gate copies, leaf balancing, early clock pins) was read against
the requirements by an engineer who had no part in it, on the build of its
first placement and trees. Each finding is kept with what was done and the run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Finding
     - Severity
     - Fix
     - Test or run
   * - R1
     - The larger core gives 50.6% on the placed layout, so the floorplan
       check's one-point bar fails in CI, where only placement is built.
     - must fix
     - The one-point bar holds on the final layout; a placed layout may lie
       up to four points under the target, since trees and repair add two to
       four.
     - ``make check_floorplan`` (placed) and ``check_final_floorplan``
       (final), runs/008
   * - R2
     - The sign-off's supply feed points were typed in for the old pad
       positions, so the static drop was computed from pads that had moved.
     - must fix
     - ``scripts/power_sources.py`` writes them from the layout
       (``make power_sources``) and CI checks them (``check_power_sources``).
     - CI, runs/008
   * - R3
     - The pad list and the outline figures in the documents described the
       old die.
     - must fix
     - ``doc/pads.rst`` regenerated from the new layout; outline figures
       updated in the plan and README.
     - ``make check_pads`` in CI
   * - R4
     - The clock check left out the result port registers on res_phase_clk,
       about 3.9 ns from the pad, and measured generated clocks from the
       wrong pad edge.
     - must fix
     - The check measures them from clk's falling edge; the res_phase_clk
       sampler takes its clock 0.7 ns early.
     - ``make check_clock_tree``, runs/008
   * - R5
     - The monitor interface arrives 4.55 ns from the pad, over 3.5 ns.
     - should fix
     - The mon_clk divider hangs on the earliest tree net in reach.
     - ``make check_clock_tree``, runs/008 (still over: open in
       ``signoff/pending``)
   * - R6
     - The tree builder took the gate copies as macro sinks, and balancing
       adds about 2,500 cells and raises the median arrival; spread is
       checked at slow only, and was 0.43 ns at fast.
     - should fix
     - Kept: the cells are the price of a 0.3 ns spread with 69 gates at
       leaf level. Clock power is in the sign-off's power figure; the spread
       at fast is not checked by the project's script.
     - runs/008 (cell counts, power); fast-corner spread not measured
   * - R7
     - The check estimated wires from placement on a routed layout and did
       not bound the SRAM lead.
     - should fix
     - The check reads the sign-off run's slow SPEF when one is given; the
       SRAM lead is reported, not bounded.
     - ``make check_clock_tree``, runs/008
   * - R8
     - The irq offset's written reason and the capture delay text were out of
       date, and the change had no run record or review entry.
     - should fix
     - Reasons updated; this table and runs/008.
     - ``signoff/kauri_trn.toml``, runs/008
   * - R9
     - Gate copies appear after the placed netlist that CI checks for
       equivalence; shift hold after the early SPI mux input needs a check
       after routing.
     - note
     - The sign-off's equivalence and shift-mode hold run on the final
       netlist and layout.
     - sign-off equiv and slack, runs/009
   * - R10
     - The north I/O supply pair stood 1.6 mm from the two 16 mA outputs.
     - note
     - It moved to the east end beside them, and the second core supply
       pair took its place.
     - ``doc/pads.rst``

Release 1.2 review: the 133 MHz grade
-------------------------------------

The 133 MHz grade changes the architecture's timing (the SRAM clock lead, a
register in the normalizer, the crossing bounds), so it gets the same kind of
table: each case with the test or run that answers it. The runs are those of
runs/015 and runs/016 on the release 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Case
     - Severity
     - What was done
     - Test or run
   * - G1
     - The SRAM clock lead is defined per macro, against the earliest clock of
       that macro's own read registers, on the sign-off's extraction, with a
       lower bound from the slowest read at 7.5 ns and an upper bound from the
       macros' input setup; read registers sit at the pins with nothing between.
     - must fix
     - The plan derives the bounds, 0.2 and 1.2 ns (Timing budgets at the slow
       corner). The tree hangs each macro to 0.6 ns ahead of its earliest read
       register; the read registers move beside their data pins and their nets
       are kept from repair. The clock tree check measures each macro and fails
       outside the bounds or on a cell between macro and register, and fails a
       case with the SRAM clocks made late.
     - ``check_clock_tree``: leads 0.282 (line buffer lane 2) to 0.646 ns
       (window buffer 1) on the sign-off's slow SPEF; the release 1.1 layout
       fails it (leads -0.021 to +0.391 ns, 413 buffers between macros and
       registers); ``layout_checks_selftest`` (``late_sram_clocks.sdc``)
   * - G2
     - The pixel FIFO's Gray pointers were bounded at 8.0 ns, longer than the
       7.5 ns period of the read pointer's clock, so two increments could be in
       flight.
     - must fix
     - Both pointers are bounded at 7.0 ns at both grades, under the shortest
       period of either pointer's clock at either grade, with the reason in the
       constraints.
     - Sign-off slack and exceptions at both grades, runs/016
   * - G3
     - Each stage costs register bits, area and power against a 2.4 mW power
       margin and about 50,000 um2 of utilization.
     - should fix
     - One stage only: the normalizer's 9-bit operand select (430 um2 in
       synthesis). Synthesis at 7.5 ns built the faster adders that the
       correlator and harris paths needed without RTL change; no pipeline stage
       was added. The read-register buffers (413) are gone.
     - runs/015 (cost table); power 104.25 mW at 120 MHz against 105, 1.67 mW
       over release 1.1, most of it clock balance and leaf cells (runs/016)
   * - G4
     - The result port registers stood at 3.446 ns of insertion against
       3.5 ns, 54 ps of margin; any new load near the clk pad could take it.
     - should fix
     - No load was added near the pad. The tree moved with the new netlist.
     - ``check_clock_tree``: result port registers at 3.377 to 3.385 ns,
       115 ps of margin
   * - G5
     - The bench is locked, and new pipeline registers could hide faults that
       it does not see.
     - should fix
     - The mutant check ran on the changed RTL before the layout was judged.
     - ``signoff run --only mutants``: 24 of 30 and 16 of 20 caught, the same
       six survivors as release 1.1 (0, 4, 18, 19, 20, 24), none in the
       normalizer; runs/016
   * - G6
     - The locked bench's monitor test fails at 7.5 ns: a conversion ends
       between the bench's clearing write and its look at irq.
     - note
     - Listed in ``tb/pending`` with its cause; the release 1.1 RTL fails it
       the same way at 7.5 ns, and it passes at 8.333 ns.
     - ``make bench SIM_PERIOD=7.5 TEST=monitor``; sign-off bench at both
       grades, runs/016
   * - G7
     - The hand-off views read hold -0.001 ns at fast on an SRAM data input
       that the sign-off passed by 28 ps (release 1.1).
     - must fix
     - The views' extraction took the cut resistances of the platform's
       estimate settings (2 ohms for Via1 to Via4) and ran in the router's
       session. With the technology's cuts alone it read setup at slow
       -0.105 ns where the sign-off read +0.032 ns. The views' parasitics now
       come from an openroad session that extracts as the sign-off does.
     - Timing summaries, func, 133 MHz grade, release 1.2 layout: hold at fast
       -0.043 ns with the old extraction, setup at slow -0.105 ns with the
       technology's cuts in the router, +0.010 and +0.031 ns now (sign-off
       +0.010 and +0.032 ns); ``make views``, runs/016

Release 1.3 review: single conversions as an ECO
------------------------------------------------

Single monitor conversions change the register file after RTL freeze, so the
plan of the change was reviewed the same way. Findings 20 to 24 are the
review's; the rows after them were found while the ECO was built. The runs are
runs/017 to runs/019.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Case
     - Severity
     - What was done
     - Test or run
   * - 20
     - The mode at CONTROL[4] fails the SPI test: its first pattern
       (0xA5C3_0F96) sets bits 1, 2, 4 and 7 and reads [3:0] back 26 us later,
       after one conversion has cleared ``monitor_enable`` (0x2 against 0x6).
     - serious
     - The mode is at CONTROL[5], which the first pattern leaves 0 and the
       second sets only with ``monitor_enable`` clear; CONTROL[4] reads 0.
     - The unchanged ``spi`` run on the patched RTL and on both netlists at
       both grades (bench and gatesim, runs/019)
   * - 21
     - A clear taken from the monitor controller's start state needs a net of
       about 1.8 mm from the monitor to the register file, beside the
       normalizer paths that have 32 ps at 7.5 ns.
     - serious
     - The clear takes the clk-side ``monitor_done``, which already reaches
       the register file; it comes on edge 8n + 5 and the controller samples
       the enable on 8n + 10. The clear's two gates sit beside
       ``control[2]``, 190 um from ``monitor_done``'s flop.
     - ``monitor_single`` run (one conversion for each enabling write) passes
       at both grades; setup at 7.5 ns +0.032 ns as in release 1.2 (runs/019)
   * - 22
     - A rebuilt base can use up the 0.75 mW between 104.25 mW and the 105 mW
       budget before any spare cell is counted.
     - serious
     - No new base: the ECO works on the release 1.2 database and adds seven
       cells. Building it found that the power figure itself was low (row 27).
     - Power at the 120 MHz workload on the ECO layout: the seven cells add
       0.005 mW to the clock network (runs/019)
   * - 23
     - The plan edited the frozen RTL and built a new base with spare cells,
       which release 1.2 lacks, so a "metal-only" change saved no mask.
     - serious
     - A functional ECO on the release 1.2 database. rtl/, tb/, the test
       cases, the constraints, flow/ and the two release 1.2 configurations are
       unchanged and rebuild that database byte for byte; the change and the
       new run are patches in ``eco/``, with a configuration for each grade.
     - Frozen rebuild (runs/017); the sign-off's frozen, equiv and rtl checks
       of both ECO configurations pass (runs/019)
   * - 24
     - The 133 MHz grade stays open on the monitor test, since continuous
       conversions keep their race.
     - minor
     - The rows stay listed for the ECO configuration of that grade.
     - Sign-off bench at 7.5 ns (runs/019)
   * - 25
     - The router moved the wires of four neighbouring nets when the frozen
       nets that gain a pin were routed whole again (23 nets changed against
       the plan's 19).
     - should fix
     - Frozen nets that only gain a pin keep their wire and get a branch, and
       each new cell takes room with no Metal1 or Metal2 wire over it.
     - The frozen check: 19 nets routed again, no cell moved; 20 with the scan
       link of row 29 (runs/018)
   * - 26
     - Straight from its flop, the new register's write data misses hold in
       shift by 0.063 ns at fast.
     - must fix
     - The select takes bit 5 behind the hold delay that the register file's
       other loads of it already take; no cell is added.
     - ``--only slack`` at 7.5 ns: hold +0.009 ns as in release 1.2 (runs/018)
   * - 27
     - The sign-off's power analysis weighs a clock pin's condition by the
       product of its pins' duties. The line buffer ties MEN to WEN and MEN to
       REN, so its accesses count d * d and read 36% low; this is why the
       SRAMs read 0.9 mW less at 133 MHz than at 120 MHz.
     - serious
     - Each ECO configuration adds the difference per line buffer macro
       (``power.macro_mw``), as ``scripts/sram_clock_power.py`` computes it
       from the run's activity. The 105 mW budget becomes a goal of the
       120 MHz configuration.
     - ``make sram_power_check`` and its bad case; power at the workload
       110.47 mW at 120 MHz, over the goal and listed (runs/019)
   * - 28
     - The README counted 13 lockup latches; the scan shift
       check of the release 1.2 layout reads 14 (2, 1, 0, 1, 3, 4, 1 and 2 on
       chains 0 to 7).
     - minor
     - The figure is taken from the check's output, for the ECO layout too.
     - ``scan_sim`` on the ECO netlist (runs/019)
   * - 29
     - With the new register a plain flop outside the chains, the scan shift
       check fails every chain ("1 flops of the netlist have no scan input"),
       and the specification asks for full scan.
     - must fix
     - The register is a scan flop on the link from ``control[2]`` to
       ``control[3]`` in chain 2, on the same clock leaf and edge; the ECO
       stage writes the chain list.
     - ``scan_sim`` on the ECO netlist: 8 passed, chain 2 with 1,008 flops
       (runs/018, runs/019)

Release 1.4 review: a new base for production
---------------------------------------------

The plan of the new base (whole design-rule deck, spare cells, the release 1.3
function in the RTL, 105 mW) was reviewed the same way. Findings 30 to 33 are
the review's; the rows after them were found while the base was built. The
runs are runs/020 to runs/024.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Case
     - Severity
     - What was done
     - Test or run
   * - 30
     - A wider register spread lowers the mean clk arrival, and in shift the
       result port registers (3.385 ns in release 1.2, 1.120 ns from the mean)
       would leave the sign-off's 1.2 ns port window.
     - serious
     - The derived spread names the window as its tightest bound (plan, Power
       plan), and the test input of the res_phase_clk mux hangs 0.8 ns early,
       so that the result port registers follow the mean in shift.
     - ``clocks`` in shift at both grades on every layout (runs/021, runs/022,
       runs/024)
   * - 31
     - Balance cells alone cannot carry the 5.6 mW cut.
     - serious
     - Each lever was measured at the tree stage before the tree was rebuilt:
       balance window 6.36 mW, ``sg13g2_buf_2`` leaves 1.90 mW, gate copies of
       eight 0.76 mW, SRAM accesses nothing; the chosen pair 8.13 mW.
     - Breakdown at the tree stage (runs/021) and power at the workload on the
       final layout (runs/024)
   * - 32
     - A spare flop on a clock gate's copy would capture only under another
       unit's enable, and two more sinks on a copy raise its slew.
     - serious
     - The spare flops sit on the ungated clk net before the tree, so the tree
       builder gives them leaves of the ungated tree; the clock tree check
       lists each one's leaf and fails a gate or a slew over 150 ps.
     - Clock tree check on every layout, with its two bad cases: 94 flops on
       48 ``sg13g2_buf_2`` leaves, at most 140.9 ps (runs/022, runs/024)
   * - 33
     - With the release 1.3 bench in the lock, the lock check of releases 1.2
       and 1.3 reads two changed files from their commits.
     - minor
     - One lock with the release 1.3 bench; the release notes state the lock
       check's reading from the older commits, whose records name the bench
       that they were signed off against.
     - ``lock`` of the new base (runs/024)
   * - 34
     - Hold repair in shift now puts cells of its own ahead of the pixel reset
       synchronizer, and release 1.3's three delay cells on top pushed rst_n
       0.488 ns past its func bound.
     - must fix
     - The chain is off; a pin that hold repair leaves short of removal gets
       cells of its own in the final stage ECO (two on stage1 in the final
       layout, which read -0.172 ns at fast without them).
     - ``slack`` recovery in func and removal in shift (runs/022, runs/024)
   * - 35
     - With the read registers no longer balanced up, three SRAM leads fell to
       0.117 to 0.174 ns, and the result port registers rose to 3.661 ns.
     - must fix
     - SRAM lead 0.8 ns on estimates, res_phase_clk sampler 1.0 ns early.
     - Clock tree check: leads 0.373 to 0.853 ns, result port registers
       3.316 ns (runs/022)
   * - 36
     - At 7.5 ns the normalizer's product registers took clk 0.46 ns before
       the correlator statistics that feed them: -0.010 ns.
     - must fix
     - The normalizer's registers are held to the 0.2 ns tolerance inside the
       clk window (234 delay cells).
     - ``slack`` at 7.5 ns: +0.328 ns (runs/022, runs/024)
   * - 37
     - spi_cs_n into its synchronizer missed hold in shift at fast by 2 ps.
     - must fix
     - A ``sg13g2_dlygate4sd1_1`` ahead of the first stage in the final stage
       ECO.
     - ``slack`` hold in shift (runs/022, runs/024)
   * - 38
     - Most spare groups lie more than 60 um from any ungated register, so the
       tree builder gave 37 of the spare flops' 48 leaves to spares alone.
     - minor
     - Kept: those leaves are the ungated tree's, as a metal-only change
       needs. Their cost is in the power figure (0.82 mW with the spares,
       runs/022).
     - Power at the workload (runs/022, runs/024)
   * - 39
     - The sign-off's drop analysis feeds each supply at the core ring, so it
       never sees the pad-to-ring straps that were split for Slt.c.TM2.
     - minor
     - The drop analysis feeds each such pad at the ends of its straps inside
       the pad, so the straps are in its figures (plan, Power); by hand they
       add about 0.01 mV at 17 mA.
     - ``ir`` with those feed points: VDD 3.14 mV, VSS 2.93 mV on the layout
       of run 026 (run 027); ``check_power_sources`` and its bad case, a
       strap cut short of its pad, in ``make ci``
   * - 40
     - The database refuses to connect a pin of a cell marked don't-touch, and
       the tree and hold repair must rewire the spare flops' clock and scan
       pins.
     - minor
     - The spare gates, tie cells and tie nets are marked, again after every
       DEF read; the spare flops are not, so a later repair could resize one.
       A metal-only change clears the mark on the cells that it uses.
     - Floorplan check counts every kind in every group on the final layout
       (runs/024)

Release 1.5 review: RTL repairs
-------------------------------

Three defects of release 1.4 were each reached with legal input, and the
crossing check passed the SPI reset on a reason that the RTL did not ensure.
Each test is in the directed testbench (``tb/directed_tb.sv``, run by ``make
bench`` and by CI at both grades' clocks), fails on the release 1.4 RTL and
passes on the repaired one. The layout is runs/025 and its sign-off runs/026.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Case
     - Severity
     - What was done
     - Test or run
   * - 41
     - A camera frame under way when rst_n is released was taken as a new
       one, since the receiver's pix_fv samples left reset low: 32 results
       for a frame whose rise the chip never saw, or with map_sel high the
       rest of the frame written into the map.
     - serious
     - pix_fv is sampled through the reset and fv_last leaves reset high, so
       a rise needs a low sample from the last falling pix_clk edge before
       the release or later; a rise sampled on the first falling edge after
       the release is still accepted.
     - frame_at_reset: rst_n low for 20 to 220 ns in four frames, map_sel low
       and high; no result, frame count 0, the map unchanged (the next frame
       equals the model's); four frames that rise just after the release
       are accepted
   * - 42
     - The first SPI transaction three clk cycles after rst_n was misframed:
       the SPI logic was armed on a chip select sample two edges old, after
       the first spi_sclk edge (2 of 16 release phases at 120 MHz).
     - serious
     - The chip-select synchronizer runs through the core reset, the arming
       flop leaves reset from the chip select seen then, and a low chip
       select in the two clk edges after arming disarms it, so a transaction
       that began before arming is ignored whole.
     - spi_after_reset: 48 first reads of ID at 3 cycles; writes whose chip
       select falls before or up to one cycle after the release are ignored,
       and those at one to three cycles taken whole or ignored whole
   * - 43
     - HARRIS_THRESHOLD, VAR_FLOOR and SCORE_MIN were compared live, so a
       write during a frame judged a tile or landmark with two values.
     - serious
     - The matcher uses copies of the three taken when a camera frame is
       accepted, as the pose is; the interface states when a write applies
       (Ordering).
     - threshold_write: VAR_FLOOR written 4 to 16 us after band 0's last
       row, HARRIS_THRESHOLD at four rows of band 0; every result equals the
       old value's, and the next frame the new value's. directed_selftest
       runs it on a copy of the RTL whose copies follow the host's values
       every cycle, which it must fail.
   * - 44
     - The SPI reset's crossing was waived as scheme other on the reason that
       spi_armed rose only while spi_cs_n was high, which finding 42 shows
       false.
     - serious
     - The reason states what the repaired RTL guarantees: a release that
       finds a transaction under way ends within two clk cycles, before a
       second spi_sclk edge, and the transaction is ignored whole.
     - ``crossings`` at both grades on the new layout (runs/026), on that
       reason; spi_after_reset for the behaviour
