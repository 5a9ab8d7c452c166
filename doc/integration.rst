Integration notes
=================

Kauri-TRN is handed over as a whole chip. It has 60 pads in one ring, the core
with its twelve SRAMs, and the analog monitor on the south side, which has its
own supply pads. These notes are for the teams that put the chip into its
package and onto the board. They list the hand-off files, compare the monitor's
views with the figures they were written from, and give what the board, the
start-up sequence and the tester must provide.

Hand-off
--------

``make views`` writes the hand-off of release 1.5 into
``build/kauri_trn/views/`` from the final layout (``6_final.odb``, ``.def`` and
``.gds``). Nothing in that folder is committed. The pad list is the one hand-off
document that is committed, since the package drawing is made from it.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Contents and use
     - Made by
   * - ``kauri_trn.gds``
     - the layout with seal ring and metal fill, for the mask shop and the
       package drawing (a copy of ``6_final.gds``)
     - ``make gds``, copied by ``make views``
   * - ``kauri_trn.lef``
     - abstract of the whole die, 3,166 x 2,756 um, with every port on the
       Metal5 of its bond pad
     - ``make views`` (slow session)
   * - ``kauri_trn_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model of the chip in functional mode at each corner
     - ``make views``, a session a corner
   * - ``kauri_trn.v``
     - gate netlist of the final layout, without bond pads, pad fillers,
       corner cells and fill cells
     - ``make views`` (slow session)
   * - ``kauri_trn_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - extracted parasitics of each corner
     - ``make views``, a session a corner
   * - ``kauri_trn_GRADE_func.sdc``, ``kauri_trn_GRADE_shift.sdc``
     - the constraints of each mode at each speed grade (GRADE 120 or 133),
       as the sign-off reads them: the committed file behind one line that
       sets the grade's core period (``CLK_PERIOD``, 8.333 or 7.5 ns)
     - ``make views``
   * - ``kauri_trn_pads.rst``
     - the pad list of this layout, written as the committed one is
     - ``make views``
   * - ``kauri_trn_timing_GRADE_MODE_CORNER.rpt``
     - timing summary of each grade, mode (func, shift) and corner
     - ``make views``, a session each
   * - ``kauri_trn_clock_tree.rpt``
     - the clock tree check's insertion and spread of the clocks at slow
     - ``make views``
   * - ``kauri_trn_ir.rpt``
     - static drop of VDD, VSS, AVDD and AVSS and the current density in the
       monitor's straps
     - ``make views``, from a sign-off run
   * - Kauri-TRN pad list (committed)
     - every pad in package order with its net, direction, I/O supply and
       position
     - ``make pad_list``, checked by ``make check_pads``
   * - ``views/analog_monitor.*`` (committed)
     - the monitor's abstract, Liberty at three corners and behavioral model
     - the mixed-signal team's figures, see below

Each corner's timing model and SPEF are written in a session that has loaded
that corner alone, since with several corners loaded one corner's numbers leak
into another's views. The abstract and the netlist come from the slow session.
The timing models are written in functional mode, and their arcs include the
board driver and load of the constraints.

The views' parasitics are extracted as the sign-off extracts them: by openroad
from the final DEF (``flow/views_extract.tcl``), with the kit's rules and the cut
layers at the technology LEF's resistances (Via3, whose value the LEF leaves
commented out, at the 20 ohms of the other cuts). On the layout of run 029 the
views' timing summaries read setup +0.023 ns (133 MHz grade, functional mode,
slow) and hold +0.007 ns (shift, fast), where the sign-off reads +0.023 and
+0.004 ns.

The kit's extraction rules hold one nominal model. The slow and fast SPEF
therefore scale its capacitance by 1.12 and 0.88 on their ``*C_UNIT`` line, as
the sign-off's corners do, and the typical SPEF keeps it. The SPEF leaves out
the 32 nets from a signal port to its pad. These are the pad's and bond pad's
own metal, about 1.6 pF each, which the pad's Liberty and the board load already
stand for. Left in, they would slow the board driver of the constraints by
about 1.5 ns at slow.

Every timing session reads the same Liberty files as the layout flow, the kit's
standard cell, pad and SRAM libraries of that corner, and the monitor's own.

Timing summaries
~~~~~~~~~~~~~~~~

``scripts/timing_summary.tcl`` times one mode at one corner on the final
database and that corner's SPEF, with propagated clocks, in a session of its
own. Setup is reported at slow and typical, and hold at fast and slow. Each
summary gives:

- The worst slack, the number of failing endpoints and the ten worst failing
  endpoints of each check.
- For every port group of the interface's port timing table, the external
  delay that was applied, against the table's figure and reference edge, with
  the slack of the group's worst port and the external delay that the board
  could take before that slack is used up. A row differs from the interface
  when the applied delay or its clock edge is not the table's. ``rst_n`` and
  ``irq``, which the table leaves out, and in shift mode all inputs and all
  outputs, are given against the constraints alone.
- In functional mode, the clocks, the monitor's inputs and outputs against its
  Liberty figures, and the result port phase (see Board).
- At slow in functional mode, the output of ``scripts/check_clock_tree.tcl`` on
  the final DEF and the slow SPEF of the sign-off run of that layout
  (``SIGNOFF_RUN``), which ``make views`` also keeps as
  ``kauri_trn_clock_tree.rpt``.

In the hand-off run of release 1.6 (``make views`` in the clean clone of run
029, at 46fa1d0) every one of the twelve summaries, two grades by two modes by
three corners, reports nothing missed. Functional mode at slow reads setup
+0.581 ns at the 120 MHz grade and +0.023 ns at the 133 MHz grade, both at
``irq``, and hold +0.199 ns; at fast, hold +0.079 ns
(``u_core.u_patch_capture.write_data[49]`` scan input from
``u_pixel_rx.word_valid``). The sign-off reads +0.023 ns of setup at 7.5 ns. The
IR report reads "ir report: 4 nets, nothing over its limit".

The last line says how many items were missed, and a list of them comes before
it.

IR report
~~~~~~~~~

``scripts/ir_report.py`` reads the drop and current files of a sign-off run of
the same layout, ``SIGNOFF_RUN`` (by default ``build/signoff/kauri_trn``). It
gives the worst drop of each supply net against 30 mV on VDD and VSS and 24 mV
on AVDD and AVSS, with the pin and place where it occurs, and the worst current
density of each layer of the monitor's straps against the technology LEF's
``DCCURRENTDENSITY``. It refuses a run whose drop files name an instance that
the layout does not have.

The rules of ``make views`` fail when a file cannot be made: a missing input, a
tool error, a table that cannot be read or a clock tree check that ends
without its verdict. A figure that misses its limit does not stop them. It
is stated in the report and in the report's last line, which ``make views``
prints.

Pad list
~~~~~~~~

``scripts/pad_list.py`` reads the pads from the placed or final DEF and their
sizes from the pad and bond pad LEFs, and writes the Kauri-TRN pad list:
every pad in package order, numbered clockwise from the north-west corner,
with its side, instance, cell, net, direction, I/O supply and the centres of
its cell and bond pad. ``make pad_list`` rewrites the committed list from the
final layout (``PAD_DEF=file`` takes another DEF). Whenever the pad ring moves,
the list must be rewritten and committed with the layout.

``make check_pads`` fails if the layout differs from the committed list in any
line, and if the ring breaks the interface: the pixel port on the west side,
the result port on the east side, ``clk``, ``rst_n``, the four SPI pins,
``irq``, ``test_mode`` and ``scan_en`` on the north side, two AVDD and two AVSS
pads on the south side, six VDD, VSS, IOVDD and IOVSS pads each with at least
one of each on every side, and 60 pads in all. ``make check_pads_selftest``
swaps ``pix_data[2]`` and ``pix_data[3]`` in a copy of the DEF, which the check
must reject against a list of the unswapped layout, and swaps the ``pix_clk``
and ``res_clk`` pads, which it must reject against a list of that same layout
for their sides alone (``tests/cases/pad_swap.sh``).

Monitor views
-------------

The monitor is a black box from the mixed-signal team, with no layout of its
own in the GDS. Its LEF abstract, Liberty at the three corners and behavioral
model in ``views/`` were written from the team's figures. The table gives each
figure, what the views hold for it and how the layout and timing hold to it.
The report lines quoted are from run 029 (``make signoff`` in a clean clone of
46fa1d0, with the project's own checks) and from the hand-off run on its layout
(``make views`` in the same clone), at the 120 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Figure
     - In the views
     - Checked by
   * - 200 x 150 um
     - LEF ``SIZE 200 BY 150``, Liberty area 30,000 um2
     - ``check_monitor_zone`` takes the size from the LEF and prints the
       placed box, "monitor at (2560.32 355.32) to (2760.32 505.32)". The
       sign-off's macros check compares the LEF with the one the layout was
       made with, and the Liberty and the model with the LEF ("0 differences"
       for each).
   * - Pins on the north side
     - 16 signal pins on Metal2, 0.2 x 1.2 um at the north edge, from x 64.22
       to 136.42 um at a 4.8 um pitch. AVDD and AVSS on TopMetal1, 12 x 12 um
       at the north-west and north-east corners.
     - ``check_floorplan`` on the placed and the final layout fails a macro
       whose signal pins do not face the side its floorplan row gives (north
       for the monitor), and passed ("floorplan check: passed").
   * - Clock at clk / 8
     - Not held. The LEF marks CLK as a clock pin and the Liberty makes it a
       clock, with no period. The divider is in ``clock_reset`` and the
       functional constraints create ``mon_clk`` as clk divided by 8.
     - Timing summary, func: "u_monitor/CLK runs on mon_clk, period 66.664 ns,
       8.00 times the clk period".
   * - Inputs 3.0 ns setup, 1.0 ns hold
     - START and SEL, ``setup_rising`` 3.0 and ``hold_rising`` 1.0 against CLK
       at every corner
     - Timing summary, func, monitor inputs: library 3.000 and 1.000 ns,
       27.09 ns setup slack at slow (SEL) and 32.58 ns hold slack at fast
       (START).
   * - 12-bit code and done valid 6.0 ns after the clock
     - CODE[11:0] and DONE, ``rising_edge`` arcs of 6.0 ns at every corner, with
       the output transitions of an ``sg13g2_buf_2``. The model's code is 12
       bits wide.
     - Timing summary, func, monitor outputs: clock to output 6.300 ns late
       and 5.700 ns early (the 5% derates), 22.12 ns setup slack at slow into
       the capture on the falling edge of mon_clk (DONE), 39.09 ns hold slack
       at fast (CODE[11]).
   * - AVDD and AVSS at 1.2 V
     - AVDD as power and AVSS as ground in both views. The Liberty maps AVDD
       to the corner's core voltage, 1.08, 1.2 and 1.32 V.
     - The sign-off's drop analysis feeds AVDD at 1.2 V from the two analog
       pads. ``check_analog_supply``: "AVDD: static drop 2.36 mV over 5 pins,
       limit 24 mV", and 2.03 mV on AVSS.
   * - 3 mA
     - Only as leakage power on AVDD, 3,240, 3,600 and 3,960 uW, which is
       3 mA at each corner's voltage. The LEF carries no current.
     - The sign-off draws 3.6 mW from the monitor. The IR report gives 3.00 mA
       in the largest strap segment of AVDD and of AVSS, and
       ``check_analog_supply`` 0.300 mA/um on TopMetal1 and TopMetal2 against
       15 and 16, and 0.120 mA a cut on TopVia2 against 10.
   * - 25 um keep-out
     - Not held, since a LEF macro has no keep-out. The floorplan settings set
       it (``monitor_keepout``), and the floorplan places a blockage from the
       keep-out to the pad ring.
     - ``check_monitor_zone``: no cell within 25 um ("monitor zone check:
       passed", 237,083 cells looked at). ``check_floorplan`` also fails a
       cell in the keep-out.
   * - No core wire over it
     - In part. The LEF obstructs Metal1 and Metal3 to Metal5 whole, Metal2
       below 148.5 um and between the pins, and TopMetal1 below 136.36 um and
       between the supply pins. TopMetal2 is open.
     - The floorplan obstructs all seven metals over the monitor, leaving the
       top 2 um open on the signal layers for the pin ends.
       ``check_monitor_zone`` fails any wire over it but its own supplies and
       its pin ends in that strip (1,117,649 wire segments looked at).

The abstract cannot carry the keep-out, the clock's frequency or the current,
and it leaves TopMetal2 open. The keep-out and the routing blockage come from
the floorplan, the frequency from the constraints and the current from the
Liberty's leakage power. The 6.0 ns output figure is a "valid after" time,
and the Liberty also uses it as the earliest change. That is safe here,
because the controller captures on the falling edge of mon_clk, 33 ns after
the rising edge that changes the outputs.

Speed grades
------------

One die is sold in two grades. The layout was closed at the faster grade's
period, and each grade has its own sign-off configuration, constraints and
hand-off timing summaries; the Liberty, SPEF, abstract, netlist and GDS are the
same files for both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - 120 MHz grade
     - 133 MHz grade
   * - clk, res_clk, res_phase_clk, mon_clk
     - 8.333, 16.667, 16.667 and 66.667 ns
     - 7.5, 15.0, 15.0 and 60.0 ns (mon_clk 16.7 MHz)
   * - Sign-off configuration
     - ``signoff/kauri_trn.toml``
     - ``signoff/kauri_trn_133.toml``
   * - Constraints of the hand-off
     - ``kauri_trn_120_func.sdc``, ``kauri_trn_120_shift.sdc``
     - ``kauri_trn_133_func.sdc``, ``kauri_trn_133_shift.sdc``
   * - Setup at slow, func (sign-off)
     - +0.581 ns at the ``irq`` port, +0.861 ns between registers (worst of
       all modes and corners +0.438 ns)
     - +0.023 ns, at the ``irq`` port
   * - Hold, worst of both modes and three corners (sign-off)
     - +0.004 ns
     - +0.004 ns
   * - Power at the workload (sign-off, line buffer accesses counted)
     - 103.44 mW
     - 107.41 mW
   * - Verdict of the sign-off (runs/029)
     - SIGNOFF OPEN: the mutant bar alone (``tb/pending``)
     - SIGNOFF OPEN: the locked bench's monitor test at 7.5 ns, and the gate
       simulations, coverage and mutant runs that stop on it (``tb/pending``)

Parts are sorted into the faster grade by a functional test at 7.5 ns: the chip
has no at-speed scan capture (scan runs at 25 MHz), so the test is a
functional pattern run at the grade's clock, for example the workload of the chip's
testbench, a frame and map through the pixel port with every result compared.
The testbench itself runs at the grade's clock with ``+period_ns=7.5``. At 7.5 ns
its monitor test fails on its own timing (a continuous conversion ends between
its clearing write and its look at irq; ``tb/pending``), so a test program for
the grade takes the monitor with single conversions, as the bench's
``monitor_single`` run does; the workload, reset, collision, SPI, limits and
single-conversion tests pass at both periods.

The monitor runs at 16.7 MHz in the faster grade, clk divided by 8 as before.
Its setup (3.0 ns), hold (1.0 ns) and output (6.0 ns) figures are met at that
clock: the timing summaries of the 133 MHz grade, functional mode, give
"u_monitor/CLK runs on mon_clk, period 60.000 ns", 23.96 ns of setup slack at
slow on its inputs (SEL) and 29.25 ns of hold at fast (START), and 18.99 ns of
setup slack at slow (DONE) and 35.76 ns of hold at fast (CODE[11]) behind its
outputs (hand-off run of release 1.6, on the layout of run 029). A conversion
takes the same 112 core cycles, 840 ns in place of 933 ns. The monitor's
figures state no limit on its clock rate: its Liberty gives CLK no period and
no pulse width, and its figures give none.

Board
-----

Supplies and levels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Corners of the views
   * - VDD, VSS (core)
     - 6 + 6, on every side
     - 1.2 V
     - 1.08, 1.2 and 1.32 V
   * - IOVDD, IOVSS (pad ring)
     - 6 + 6, on every side
     - 3.3 V
     - 3.0, 3.3 and 3.6 V
   * - AVDD, AVSS (monitor)
     - 2 + 2, south side under the monitor
     - 1.2 V
     - 1.08, 1.2 and 1.32 V in the monitor's Liberty

Every signal pad is a kit I/O cell on the IOVDD ring, so the signal pins switch
between IOVSS and IOVDD. The pad libraries, which every timing figure here
uses, are characterized with IOVDD at 3.0, 3.3 and 3.6 V. The AVDD and AVSS pads
are the kit's analog pads. They carry the monitor's supply through their pad
pin on straps of their own and stay off the core grid. Nothing in this project
sets an order among the three supplies.

Synthesis, layout and sign-off time the pads with the flow platform's pad
libraries at the core's own supply (1.08, 1.2 and 1.32 V with IOVDD at 3.0, 3.3
and 3.6 V), which are the kit's libraries without ``sg13g2_IOPadAnalog`` and without
the kit's don't-use marks. The
libraries for a 1.35, 1.5 or 1.65 V core are not read. Each cell then has one
view at each corner, which ``make check_liberty_once`` (layout and early
sign-off) and ``make check_liberty_signoff`` (sign-off runs) check. For
``sg13g2_IOPadAnalog`` they read a view of the project's own,
``signoff/sg13g2_IOPadAnalog.lib`` with the model
``signoff/sg13g2_IOPadAnalog.v``, which the sign-off's configuration names in a
``[[macro]]`` entry of its own. It holds the kit's pins, directions and pin
figures, cited in its header by the kit's I/O library and cell name. It leaves
out two things of the kit's view, and only these:

- the function ``(pad)`` of the ``pad`` pin, and
- the arc from ``pad`` to ``pad`` (1000 ns).

Together they join the pin to itself: in the sign-off's flattened netlist the
kit's model drives AVDD and AVSS from themselves, which the bench's simulator
refuses, and synthesis stops on the arc's delays. The analog pads carry the
monitor's supply and no signal of the chip passes them, so neither item times
or simulates anything of the design. The sign-off notes that paths touching the
pad are estimates, since the view is typical only.

The view keeps the kit's 15 pF on the open ``padres`` pin. Power analysis gives
that unconnected pin its default activity, so the four analog pads add about
8.2 mW each, 32.7 mW in all, to the power figure at the workload (the power
breakdown of release 1.0's layout in ``runs/``). No such current flows on the
chip: ``padres`` joins nothing. The figure is left as the kit's pin gives it,
and every power figure in this project includes it.

Load and transitions
~~~~~~~~~~~~~~~~~~~~

Both modes' constraints give the board the same driver and load:

.. list-table::
   :header-rows: 1

   * - Item
     - Constraint
     - Measured (``scripts/port_figures.tcl`` on the views of run 029)
   * - Every input
     - driven by an ``sg13g2_buf_4``
     - 0.41 to 0.53 ns transition at the pad pin at slow, 0.17 to 0.22 ns at
       fast (19 inputs)
   * - Every output
     - 5 pF
     - the output pads take 3.41 to 3.76 ns from their core pin to their pad
       pin at slow and 1.18 to 1.56 ns at fast into it, with 2.02 to 2.08 ns
       and 0.94 to 0.98 ns transitions (13 outputs)

``VIEW_CORNER=slow SPEF_FILE=build/kauri_trn/views/kauri_trn_slow_1p08V_125C.spef
openroad -exit -no_init scripts/port_figures.tcl`` (and the same at fast) reads
the final layout with the hand-off SPEF of one corner and the functional
constraints, and gives each figure over rising and falling edges.

The output pads' Liberty gives them 2.1 pF and 1.2 ns as limits. Their tables
reach 5 pF, so the figures above come from the tables, and the sign-off lists
these pins as facing the board.

The port delays are those of the interface's port timing table, against the
clock at its pin. The constraints add two that the interface leaves out.
``rst_n`` is timed as a clk input and ``irq`` as a clk output, each with 0 to
2.5 ns (30% of the period) outside the chip. In scan shift every input and
output takes 0 to 12 ns (30% of 40 ns) against clk. The timing summaries give
each port group's slack and how much more the board could take.

Result port phase
~~~~~~~~~~~~~~~~~

The port registers run on res_phase_clk, which is the res_clk divider sampled
on the falling edge of clk. Its ideal edges fall a quarter period (4.17 ns)
after those of res_clk, and the constraints time the port from those edges
with both clocks propagated. The timing summaries of functional mode measure
the real edges on the routed layout, from the timer's propagated arrivals.

.. list-table:: Rising edges after the rising edge of res_clk (ns, earliest and latest arrivals; timing summaries of the 120 MHz grade, functional mode, on the layout of run 029)
   :header-rows: 1

   * - Where
     - Slow
     - Typical
     - Fast
   * - res_phase_clk and res_clk where they are made (sampler mux against
       divider output)
     - 4.94, 5.02
     - 4.66, 4.71
     - 4.49, 4.53
   * - res_phase_clk at the port registers against res_clk at the pad pin of
       ``u_pad_res_clk``
     - 1.38, 1.09
     - 2.55, 2.37
     - 3.03, 2.91
   * - result data at the result pads against res_clk at its pad pin
     - 4.94, 5.58
     - 4.50, 5.07
     - 4.30, 4.78

Where the two clocks are made, res_phase_clk comes 0.3 to 0.9 ns later than a
quarter period. The falling clk edge crosses the clk pad slower than the rising
one, and the sampling flop and the test mux add their own delay. At its pad
pin, res_clk has already passed its output pad into 5 pF (3.8 to 4.3 ns after
its divider at slow), while res_phase_clk is measured at the registers, before
the data's own pads. That is why it appears only 1.1 to 3.0 ns after res_clk
there. The receiver sees the third row. The data changes 4.3 to 5.6 ns after
res_clk rises at the pins, where the interface gives a quarter period, 4.17 ns.
That is well inside the receiver's window, which the port budgets give as no
change before 1.5 ns after the edge and valid 7.0 ns before the next one.

SPI after reset
~~~~~~~~~~~~~~~

The SPI logic is armed when the core leaves reset, on the second rising clk
edge after ``rst_n`` rises, if ``spi_cs_n`` was high two edges before. For the
next two edges a low chip select disarms it again, since the armed state came
from a sample two edges old. The first transaction may therefore start
(``spi_cs_n`` falls) three clk cycles after ``rst_n`` rises, whatever the phase
of the release, with ``spi_cs_n`` high until then. That leaves the insertion
delay of the clk tree and the chip select's own input delay inside the third
cycle. The figure taken is that of the whole tree, not of the synchronizer's
own flops: every clk register is 1.66 to 2.52 ns from the clk pad at slow
(the clock-tree check on the extracted wires of run 029), so the synchronizer
samples no later than 2.52 ns after the pad's edge. A rise of ``rst_n``
within a setup time of a clk edge, which the synchronizer may take one edge
later, moves the arming by no more than that setup time. A transaction whose chip select falls earlier is
taken whole or ignored whole: if the arming finds it under way, the SPI logic
goes back into reset within two clk cycles, before a second ``spi_sclk`` edge,
and stays there until ``spi_cs_n`` rises.

Start-up and reset
------------------

``rst_n`` asserts every reset of the chip at once, with no clock needed. Its
release goes through two-stage synchronizers. The core leaves reset on the
second rising clk edge after ``rst_n`` rises, and the pixel receiver on the
second rising pix_clk edge. The result port and the monitor controller leave
reset from the core's release through their own synchronizers, on the second
edge of res_phase_clk and of mon_clk. The map and the SRAM contents are not
reset, so the map is unknown after power-up until a map frame has been sent.

A start-up runs as follows:

#. Hold ``rst_n`` low, ``test_mode`` and ``scan_en`` at 0 and ``spi_cs_n`` high
   while the supplies come up. ``test_mode`` and ``scan_en`` stay at 0 in use.
#. Start clk. Start pix_clk before the first frame is sent.
#. Release ``rst_n``. The release need not be timed to clk, since the
   synchronizers take it at any time.
#. Three clk cycles after ``rst_n`` rises, with ``spi_cs_n`` high until then,
   read ``ID`` over SPI (0x4B54_0C02 with 12 lanes from release 1.3,
   0x4B54_0C01 before), write the thresholds, the pose and ``POSE_COMMIT``, and
   set ``IRQ_ENABLE``.
#. Send a map frame, then camera frames.

The monitor clock starts with the reset, so conversions keep a fixed phase to
the release of ``rst_n``, as the interface's Monitor section gives.

Monitor readings
~~~~~~~~~~~~~~~~

A host that takes the monitor by interrupt uses single conversions (release
1.3, ID version 0x02). Continuous conversions end every 933 ns at 120 MHz and
840 ns at 133 MHz, quicker than one SPI transaction of 2.0 to 2.4 us, so their
``monitor_done`` is set again before a host can act on it. One reading goes as
follows:

#. Once after reset, set ``IRQ_ENABLE.monitor_done`` (0x4).
#. Write ``CONTROL`` with ``monitor_single``, ``monitor_enable`` and the
   select: 0x24 for temperature, 0x2C for supply. Keep the soft reset bits as
   they should stay, since the write sets every field.
#. Wait for ``irq``. The conversion ends 108 to 115 core cycles after the
   write reaches the chip, and clears ``monitor_enable`` itself.
#. Read ``MONITOR``: the code, its select, ``valid`` and the count, which has
   gone up by one.
#. Write 0x4 to ``IRQ_STATUS``. ``irq`` falls on the next core cycles and stays
   low until the next reading is started.

A write of step 2 while a single conversion is still running starts nothing of
its own, so a host starts the next reading after step 5. Clearing
``monitor_single`` with ``monitor_enable`` set gives continuous conversions
again, one conversion every 112 core cycles. Every
output is known from 1 ns after ``rst_n`` falls (see the four-state reset check
below).

Spare cells
-----------

The layout carries 47 groups of spare cells for metal-only
changes: one group on each 245.5 x 255.6 um tile of the core whose centre lies
over free standard-cell rows (45 groups), and one each beside the register file
and the SPI slave. Each group holds two scan flops, three NAND2 and three NOR2,
two inverters, two MUX2, one each of AND2, OR2, XOR2, AOI21, OAI21 and BUF_4,
and its tie cells, 24 cells in all: 1,128 cells and 15,350 um2, which is 0.3% of
the core. Every instance and net is named ``spare_*``, the gate inputs are tied
and their outputs are open, and the floorplan check lists the groups by tile
row.

The spare flops are part of the chip as delivered. They hold D low, sit in the
scan chains (the chains are 1,029 or 1,030 flops long with them) and take the
rising edge of clk from a leaf buffer of the ungated tree, never from a clock
gate, so a change that uses one captures on every clk edge and needs no new
clock wiring. The tester sees them as ordinary chain flops, and the chain list
(``scan_chains.txt``) names them. A metal-only change cuts a spare cell's tie,
joins its pins to the logic that it mends, and routes only the nets that it
touches; it then needs a new chain list only if it moves a spare flop's scan
link.

Test
----

Scan shift
~~~~~~~~~~

The tester holds ``test_mode`` and ``scan_en`` at 1 and runs ``clk`` at 25 MHz
(40 ns). The test clock muxes then put the pix_clk, spi_sclk, res_phase_clk and
mon_clk domains on clk, ``scan_en`` opens every clock gate, and ``test_mode``
holds the asynchronous resets inactive. ``rst_n`` must still be held high,
because the four flops of the clk and pix_clk reset synchronizers
(``u_core_rst_sync`` and ``u_pix_rst_sync`` in ``clock_reset``) take ``rst_n``
directly, ahead of the ``test_mode`` term. The other inputs can sit at any
level.

Chain k enters on ``pix_data[k]`` and leaves on ``res_data[k]`` through the scan
output mux of ``result_tx``. The placement stage stitches the eight chains by
location and writes the chain list, ``scan_chains.txt``, beside the placed
netlist. The chains of the release 1.6 layout hold all 8,233 flops, the 94
spare flops among them (run 029):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge heads
     - Clock changes
     - Lockup latches
     - Shift cycles, in to out
   * - 0
     - 1,030
     - 4
     - 2
     - 1
     - 1,029
   * - 1
     - 1,029
     - 5
     - 2
     - 1
     - 1,028
   * - 2
     - 1,029
     - 5
     - 2
     - 1
     - 1,028
   * - 3
     - 1,029
     - 5
     - 2
     - 1
     - 1,028
   * - 4
     - 1,029
     - 4
     - 3
     - 2
     - 1,028
   * - 5
     - 1,029
     - 5
     - 6
     - 5
     - 1,028
   * - 6
     - 1,029
     - 5
     - 3
     - 2
     - 1,028
   * - 7
     - 1,029
     - 5
     - 4
     - 3
     - 1,028

Each chain begins with its falling-edge flops (the monitor controller,
``res_phase_q``, the pixel capture flops and ``miso_q``) and goes on with
rising-edge flops only. A falling head takes the bit on ``pix_data[k]`` in the
middle of the cycle in which it is applied, and the first rising flop takes it
from there at the next rising edge. A chain of N flops therefore shows a bit on
``res_data[k]`` N - 1 cycles after it was applied, not N. For example, a bit
applied to chain 0 in shift cycle 0 appears on ``res_data[0]`` in cycle 1,029.
The chain still holds N different bits, since no falling flop follows a rising
one, so a full load takes N cycles as usual. The pattern generator must be told
which flops are on the falling edge, or it will expect every response one cycle
late.

A chain changes clock tree where it passes from the flops of one functional
clock to those of another. The trees are clk, pix_clk, the pixel capture branch
on the inverted pix_clk, spi_sclk, res_phase_clk and mon_clk. In shift they all
run on clk through the test muxes, but each has its own branch, so a link
between two trees whose flops take the same edge would depend on the skew
between the branches. The placement stage puts a lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high) on each such link, beside the
launching flop and clocked from that flop's own clock pin. The latch shuts at
the launching edge and opens half a cycle later, so the next flop still sees the
old bit for half a cycle after its own edge. Between two rising flops the latch
is open while clk is low, and between two falling heads it is open while clk is
high. A falling head that hands over to the first rising flop already has half a
cycle, and a latch there would be open as the bit leaves, which timing reports
as a borrowing path of zero slack, so that link has none. A latch holds no bit
of its own and adds no shift cycle, so the latencies are unchanged. The chain
list gives each latch a row after the flop that feeds it, with that flop's
position and, in place of the edge, ``low`` or ``high`` for the level of clk at
which it is open. No synchronizer's first stage ends a run of one tree, because
the sign-off's crossing check allows a first stage to feed its own second stage
and nothing else.

The scan shift check reads the latch rows, requires every latch of the netlist
to be listed, and reads every latch as well as every flop in the last 64
cycles. Its self-test also lists the first falling-head latch of chain 5 as
open while clk is low (``tests/cases/scan_latch_phase.sh``), which leaves the
output and the flops right and is caught by that latch's value alone.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make scan_sim``
     - the scan shift check on the placed netlist and its chain list, or on
       others given as ``NETLIST=file`` and ``SCAN_CHAINS=file``
   * - ``make scan_sim_selftest``
     - the same check on two bad inputs, each of which must fail in its own
       chain alone
   * - ``make xcheck``
     - the four-state reset check on the RTL, or on a gate netlist given as
       ``NETLIST=file``
   * - ``make xcheck_selftest``
     - the reset check on an RTL copy without the reset of the ``res_valid``
       port register, which must fail

Both checks simulate the kit's cell, pad and SRAM models with the monitor's
behavioral model. Verilator cannot run the gate-level shift, because the kit's
flop models compile there but never change state, so the gate-level runs use
the simulator's four-state mode. The scan check uses at most four threads and
takes about a minute, and the reset check a few seconds.

**Scan shift check.** ``scripts/scan_shift_check.py`` first compares the chain
list with the netlist: every scan flop of the netlist must be in exactly one
chain, and every entry must name a scan flop. From the edges in the list it
works out the cycle in which each flop holds each bit. It then writes the
chain tables for ``tb/scan_shift_tb.sv`` and runs it. The bench sets up shift
as above, drives its own 32-bit LFSR sequence into each chain for 2,075 cycles
and compares every bit on ``res_data[k]`` from the expected latency on (1,070 or
1,071 bits, more than a chain length) with the bit applied that many cycles
earlier. In the last 64 cycles it also reads every flop of the netlist and
compares it with the bit that flop should hold. The measured latency is the
smallest delay at which the output repeats the input to the end of the run.

A stuck or open link gives unknown or wrong output bits, a chain one flop too
long or too short measures one cycle off, and two flops swapped in the netlist
or in the list leave flop values in the wrong place. A chain passes only when
its measured latency is the expected one, no output bit is wrong and every
flop holds its bit. Any mismatch, a missing file, a build error, a bench that
stops before its verdict or a run over ``SCAN_TIMEOUT`` (900 s) fails the check
with a non-zero exit, and the last line is always ``N passed, M failed`` over
the eight chains.

The check is functional and zero-delay. It does not show hold at the clock
changes or setup from ``pix_data[k]`` to a falling head, which has half a
cycle. It does not exercise capture (``scan_en`` low) or give test coverage,
and it must be run again on every later netlist.

The self-test swaps flops 500 and 501 of chain 3 in the chain list
(``tests/cases/scan_swapped_pair.sh``), which moves no output bit and is caught
by the flop values alone, and feeds flop 500 of chain 2 from its own output in
a copy of the netlist (``tests/cases/scan_cut_link.sh``).

**Four-state reset check.** ``tb/reset_xcheck_tb.sv`` starts with every input
known and every register unknown, ``test_mode`` and ``scan_en`` at 0, the pixel
port idle and ``spi_cs_n`` high, with clk, pix_clk and spi_sclk running.
``rst_n`` falls at 204.3 ns and stays low for 1 us (120 clk, 100 pix_clk and 20
spi_sclk cycles). After its release the bench waits 300 idle clk cycles and
reads ``ID`` and ``STATUS`` over SPI. From 1 ns after ``rst_n`` falls to the end
of the run, ``res_data``, ``res_valid``, ``res_last``, ``res_clk``, ``irq`` and
``spi_miso`` must be 0 or 1 (compared with ``===``) at every clk edge and at
every change. The bench also expects ``res_valid``, ``res_last`` and ``irq`` low,
``res_clk`` toggling, ``ID`` as 0x4B54_LL02 and ``STATUS`` as 0.

The interface gives no exception for ``res_data`` between results, so the check
holds it to the same rule as the control outputs. The port registers are reset
to 0 and it passes.

The check shows that every one of these outputs is known as soon as ``rst_n``
asserts, and that nothing unknown from unreset state, the SRAMs or the monitor
model reaches a pin in idle operation. It covers no frame traffic, and an
internal register may stay unknown as long as it reaches no pin. RTL
simulation takes an unknown ``if`` condition as false, which can hide an
unknown, so the run on the netlist is the one to trust.

Results
~~~~~~~

On the routed netlist of run 029 (``6_final.v``) every chain passes, with the
measured latency equal to the expected one in all eight.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Expected latency
     - Measured latency
     - Output bits compared
     - Result
   * - 0
     - 1,030
     - 1,029
     - 1,029
     - 1,094
     - pass
   * - 1 to 7
     - 1,029
     - 1,028
     - 1,028
     - 1,095
     - pass

The self-test fails chain 3 alone, with every output bit right but flops 500
and 501 holding each other's bits, and chain 2 alone, with no latency found and
every output bit unknown.

The reset check passes on the RTL and on the routed netlist of run 029. Before
``rst_n`` falls every output but ``spi_miso`` is unknown (``spi_miso`` is held
by the SPI reset while ``spi_cs_n`` is high), and from 1 ns after it falls none
is. ``ID`` reads 0x4B54_0C02. Without the ``res_valid`` reset the check fails
with ``res_valid`` unknown 1 ns after ``rst_n`` falls.
