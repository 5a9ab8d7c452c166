Kauri-TRN design plan
=====================

Kauri-TRN is a padded IHP SG13G2 chip that matches camera landmarks against an
orthorectified map tile for a lander's navigation computer. A 512 x 512 camera
frame streams in from the west. A Harris detector picks the strongest corner in
each of 32 tiles and keeps its 16 x 16 patch. For each corner the warp engine
resamples a 24 x 24 window of the 128 x 128 map through the predicted-pose
homography, the correlator scores the patch against the window at 81 offsets,
and the normalizer sends the best offset out of the east side as an 8-byte
result. The pins, registers and result format are in the interface document;
this plan gives the arithmetic, the units, the clocks and the floorplan.

The chip is one flat level, ``kauri_trn``, with 60 pads, the core ``kauri_core``,
twelve kit SRAMs and the analog monitor, a black box from the mixed-signal team.
A partition boundary would cut the pixel capture window and the clock insertion
budget in two for no gain in run time at 32,000 cells, so there is no
hierarchy of hardened blocks and no flat timing across levels to check.

Frame geometry
--------------

Tiles are 64 columns by 128 rows, eight across and four bands down, numbered
band x 8 + tile column. A corner at row r and column c is accepted only where its
patch (rows r-7 to r+8, columns c-7 to c+8) lies inside its own tile, which means
r mod 128 in 7 to 119 and c mod 64 in 7 to 55. Patches of two tiles never share
a column, and a band's templates are complete when its last row has passed.
Ties in the corner response keep the first corner in raster order.

The lowest legal corner is at row 503, whose patch ends on row 511, the last row
of the frame.

Arithmetic
----------

Every operation below is on integers. ``>>`` on a signed value is an arithmetic
shift (rounding toward minus infinity), ``clamp(v, lo, hi)`` limits v to the
range. The reference model in ``model/`` computes exactly this, and the RTL
must match it bit for bit.

Harris response
~~~~~~~~~~~~~~~

For a pixel p[y][x] of the current camera frame:

.. code-block:: text

   Ix = ((p[y-1][x+1] + 2 p[y][x+1] + p[y+1][x+1])
       - (p[y-1][x-1] + 2 p[y][x-1] + p[y+1][x-1])) >> 3        -128 .. 127
   Iy = ((p[y+1][x-1] + 2 p[y+1][x] + p[y+1][x+1])
       - (p[y-1][x-1] + 2 p[y-1][x] + p[y-1][x+1])) >> 3

   Sxx, Syy, Sxy = sums of Ix*Ix, Iy*Iy, Ix*Iy over the 5 x 5 points
                   (y-2 .. y+2, x-2 .. x+2)

   A = Sxx >> 4          0 .. 25,600
   B = Syy >> 4
   C = Sxy >> 4          signed
   R = A*B - C*C - (((A+B)*(A+B)) >> 4)                       signed, 33 bits

The response at (r, c) needs rows r-3 to r+3 and columns c-3 to c+3. The
detector sees the stream with the centre three rows and three columns behind
the incoming pixel.

A corner (r, c) in a legal position (above) is a candidate if R is greater than
``HARRIS_THRESHOLD`` (signed) and greater than the best response kept so far for
its tile; the tile's best starts empty at each frame. The tile's final best is
its corner. A tile with no candidate has no corner.

Template
~~~~~~~~

The template of a tile with corner (r, c) is the 16 x 16 patch
``T[j][i] = p[r-7+i][c-7+j]`` for column j and row i in 0 to 15. It is stored
one column to an address of the template store, at tile x 16 + j, with byte i
holding row i.

Warp
~~~~

The window of a landmark with corner (r, c) covers camera pixels
``x = c - 11 + u`` and ``y = r - 11 + v`` for window column u and row v in 0 to
23, which is the patch grown by four pixels on every side. For each window pixel,
with the active pose H0 to H8 (interface document, Pose):

.. code-block:: text

   NX = H0*x + H1*y + H2          16 fractional bits
   NY = H3*x + H4*y + H5          16 fractional bits
   D  = H6*x + H7*y + H8          30 fractional bits

   valid = 2^29 <= D < 2^31                     (0.5 <= denominator < 2.0)
   dn    = D >> 18                              2^11 .. 2^13 - 1
   recip = floor(2^24 / dn)                     12 fractional bits of 1/D
   XQ    = (clamp(NX, -2^27, 2^27 - 1) * recip) >> 24     4 fractional bits
   YQ    = (clamp(NY, -2^27, 2^27 - 1) * recip) >> 24
   XC    = clamp(XQ, 0, 2031)                   2031 = 126 x 16 + 15
   YC    = clamp(YQ, 0, 2031)
   X = XC >> 4,  fx = XC & 15,  Y = YC >> 4,  fy = YC & 15

   top   = M[Y][X]   * (16 - fx) + M[Y][X+1]   * fx
   bot   = M[Y+1][X] * (16 - fx) + M[Y+1][X+1] * fx
   W[u][v] = (top * (16 - fy) + bot * fy + 128) >> 8

When ``valid`` is false the sample is 0. The landmark's ``outside_map`` flag is
set if any sample had ``valid`` false, XQ other than XC, or YQ other than YC.
The products are exact: NX, NY and D are computed in 48 bits, so stepping them
by H0, H1 (and H3, H4, H6, H7) from a start value gives the same numbers as the
formula.

Correlation
~~~~~~~~~~~

For each offset (dx, dy), both in -4 to +4, over j and i in 0 to 15:

.. code-block:: text

   C   = sum T[j][i] * W[j+dx+4][i+dy+4]         0 .. 2^24
   Sw  = sum W[j+dx+4][i+dy+4]                   0 .. 65,280
   Sww = sum W[j+dx+4][i+dy+4]^2                 0 .. 2^24
   St  = sum T[j][i],  Stt = sum T[j][i]^2       once per landmark

Offsets are produced and judged in the order dx = -4 to +4, and for each dx,
dy = -4 to +4.

Score and peak
~~~~~~~~~~~~~~

.. code-block:: text

   num = 256*C - St*Sw                  signed, |num| < 2^33
   vw  = 256*Sww - Sw*Sw                0 .. 2^32
   vt  = 256*Stt - St*St
   nr  = num >> 12,  vr = vw >> 12,  vtr = vt >> 12

An offset is a candidate when num > 0, vw >= ``VAR_FLOOR`` and vr > 0. The peak
starts empty. A candidate k replaces the peak p when the peak is empty or
``nr_k^2 * vr_p > nr_p^2 * vr_k``; an equal one does not, so ties keep the first
offset in the order above. This compares the squared normalized correlation
without a division and never lets an anti-correlated or flat offset win.

With a peak and vtr > 0, ``score = min(65535, floor((nr_p^2 << 16) / (vr_p * vtr)))``.
With no peak, or with vtr = 0, the result has ``flat_window``, a score of 0 and
offset (0, 0). ``low_score`` is set for a peak whose score is below
``SCORE_MIN``, and ``edge_peak`` for a peak with dx or dy at -4 or +4.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Job
   * - ``pixel_rx``
     - pix_clk, clk
     - capture on the falling edge of pix_clk, frame and line markers,
       asynchronous FIFO into clk, row and column counting, frame acceptance
   * - ``map_store``
     - clk
     - four 512x64 banks, map load writes, four reads a cycle for the warp
   * - ``line_buffer``
     - clk
     - 16-row rolling buffer in four 512x32 two-port macros
   * - ``harris``
     - clk
     - Sobel gradients, 5 x 5 sums, response, best corner per tile, band
       records
   * - ``patch_capture``
     - clk
     - writes the current best corner's 16 columns into the template store
   * - ``template_store``
     - clk
     - two 512x64 macros, one 16-pixel column an address, capture writes win
   * - ``landmark_queue``
     - clk
     - corner records of the frame, dispatch in tile order, short-frame
       records, results due
   * - ``warp``
     - clk
     - homography, reciprocal, bilinear sample, one sample a cycle
   * - ``window_store``
     - clk
     - two 256x32 macros as ping-pong window buffers with their descriptors
   * - ``correlator``
     - clk
     - LANES 8 x 8 multiply-accumulate lanes, cross and box sums per offset
   * - ``normalizer``
     - clk
     - candidate test, peak, final division, result word
   * - ``result_tx``
     - clk, res_phase_clk
     - result FIFO, byte stream, scan output muxes
   * - ``spi_slave``
     - spi_sclk, clk
     - mode 0 shift register, request and acknowledge toggles into clk
   * - ``regfile``
     - clk
     - registers, pose sets, interrupts, counters
   * - ``monitor_ctl``
     - mon_clk
     - starts conversions, captures code and done
   * - ``clock_reset``
     - all
     - reset synchronizers, dividers, test clock muxes

``kauri_core`` instantiates each unit once, with the instance name ``u_`` and the
unit's name, and ``kauri_trn`` holds the pads, ``kauri_core`` (``u_core``) and the
monitor (``u_monitor``). Every SRAM macro is ``u_macro`` inside its wrapper:
``u_map_store/u_bank_0`` to ``u_bank_3`` (bank = 2 x row parity + column parity),
``u_line_buffer/u_lane_0`` to ``u_lane_3``, ``u_template_store/u_half_0`` (bytes 0
to 7) and ``u_half_1`` (bytes 8 to 15), ``u_window_store/u_buffer_0`` and
``u_buffer_1``. An SRAM wrapper registers the macro's read data with no logic in
between, so a read issued in cycle t gives data in cycle t+2.

Unit connections
~~~~~~~~~~~~~~~~

All signals are on clk unless marked. A pulse is high for one cycle. Every
unit on clk has the asynchronous reset ``rst_n`` (``core_rst_n`` of
``clock_reset``) and a synchronous ``clear`` input, the matcher soft reset, which
the units of the matcher (all on clk but ``regfile``, ``spi_slave`` and
``monitor_ctl``) obey as a reset.

``pixel_rx`` to the core:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``frame_start``
     - 1
     - pulse, an accepted frame begins
   * - ``frame_map``
     - 1
     - level, the open (or last) frame is a map frame
   * - ``pixel_valid``
     - 1
     - a pixel of an accepted frame, inside 512 x 512 (camera) or
       128 x 128 (map)
   * - ``pixel_data``, ``pixel_row``, ``pixel_col``
     - 8, 9, 9
     - its value and position
   * - ``line_end``, ``line_row``
     - 1, 9
     - pulse after the last pixel of a line of rows 0 to 511, and the row
   * - ``frame_end``
     - 1
     - pulse, the accepted frame closed (fall of pix_fv, or an abort)
   * - ``frame_abort``
     - 1
     - with ``frame_end``: the pixel receiver was reset in mid-frame
   * - ``frame_discarded``
     - 1
     - pulse, a frame started while the matcher was busy and was dropped
   * - ``pixel_dropped``
     - 1
     - pulse, one pixel beyond the frame size was dropped
   * - ``matcher_idle`` (in)
     - 1
     - from ``landmark_queue``: no frame open and no result due

Inside ``pixel_rx`` the pix_clk side writes one FIFO word for each pix_clk cycle
that has a pixel or a marker: ``{sof, map, eol, eof, abort, pixel_valid, data}``.
Markers and the pixel of one cycle share the word, so none is lost when they
coincide. The pix_clk side writes from the first rise of ``pix_fv`` to its fall.
Its soft reset (either soft reset, carried into pix_clk) writes one ``abort``
word if a frame is open and then writes nothing until the next rise of
``pix_fv`` after the reset is released. The FIFO pointers are reset only by
``rst_n``, which reaches both sides at once. The clk side reads one word a cycle
whenever the FIFO holds one, and discards words until a start of frame that it
accepts.

``map_store``: map writes come straight from ``pixel_valid`` with ``frame_map``;
map pixel (y, x) is in bank ``{y[0], x[0]}`` at address ``{y[6:1], x[6:4]}``,
byte ``x[3:1]``, written through the byte mask. The warp's read port takes
``read_valid``, ``read_x[6:0]``, ``read_y[6:0]`` (the top-left pixel, 0 to 126)
in cycle t and returns ``sample_valid`` and ``p00`` = M[y][x], ``p01`` =
M[y][x+1], ``p10`` = M[y+1][x], ``p11`` = M[y+1][x+1] in cycle t+3, from
registers.

``line_buffer``: address c of lane group k holds column c of the rows whose row
mod 16 is 4k to 4k+3, byte (row mod 4). For each camera pixel (R, c) it reads
address c on port B and writes the pixel one cycle later on port A, so a read
and a write never meet on one address. The read returns rows R-16 to R-1, and
together with the live pixel (row R, delayed to match) it gives ``harris`` and
``patch_capture`` the column of rows R-15 to R.

``harris`` to ``landmark_queue``: after the line of a band's last row has ended
and the band's templates are written, eight records in tile order:
``corner_valid`` (pulse), ``corner_tile[4:0]``, ``corner_found``,
``corner_row[8:0]``, ``corner_col[8:0]``. After the frame ends (``frame_end``)
and any band completed by it has been sent, ``frame_closed`` (pulse).

``patch_capture`` writes the template column of a tile's current best corner
(r, c) while row r+8 streams, at columns c-7 to c+8: bytes 0 to 14 from the
buffer rows r-7 to r+7 (lane (r-7+i) mod 16 for byte i) and byte 15 from the
live pixel. A corner replaced later is captured again at its own row, so the
final template is always the final corner's patch.

``template_store`` read port (correlator): ``read_valid``, ``read_addr[8:0]`` in
cycle t; ``read_grant`` in the same cycle is low when a capture write takes the
port, and the correlator must repeat the read; granted data ``read_data[127:0]``
arrives in cycle t+2.

``landmark_queue`` to ``warp``: ``lm_valid``/``lm_ready`` handshake with
``lm_tile[4:0]``, ``lm_found``, ``lm_row[8:0]``, ``lm_col[8:0]``, ``lm_short``,
``lm_frame[7:0]``. Landmarks leave in tile order. When ``frame_closed`` comes,
tiles of bands not reported are sent with ``lm_found`` = 0 and ``lm_short`` = 1.
It counts ``result_sent`` pulses from ``result_tx``; a camera frame's results are
due from its ``frame_start`` until the 32nd ``result_sent``. ``matcher_idle`` is
no frame open and no result due.

``warp`` to ``window_store`` (write side): ``fill_ready`` (a buffer is free),
``fill_buffer``, ``write_valid``, ``write_addr[7:0]``, ``write_data[31:0]`` (window
column u at addresses 6u to 6u+5, rows 4w to 4w+3 in bytes 0 to 3), then
``fill_done`` (pulse) with the descriptor (tile, found, row, col, short, frame,
outside). A landmark without a corner takes a buffer and is marked done at once,
with nothing written.

``window_store`` to ``correlator`` (read side): ``window_ready``, the oldest full
buffer's descriptor, ``read_valid``, ``read_addr[7:0]`` in cycle t, data in t+2,
and ``window_release`` (pulse) when the correlator is done with it. Buffers fill
and drain in turn.

``correlator`` to ``normalizer``: per landmark, ``stats_valid``/``stats_ready``
records: the descriptor, ``first`` on the first record with the template sums
``tsum[15:0]`` and ``tsq[23:0]``, ``dx[3:0]``, ``dy[3:0]``, ``cross[23:0]``,
``wsum[15:0]``, ``wsq[23:0]``, and ``last`` on the 81st. A landmark without a
corner gives one record with ``skip`` set and ``first`` and ``last`` high.

``normalizer`` to ``result_tx``: ``result_valid``/``result_ready``,
``result_word[63:0]``.

``result_tx``: a four-word FIFO on clk, a byte serializer on clk that changes its
byte on the clk edge where ``res_clk`` rises, and the port registers on
``res_phase_clk``. ``result_sent`` (pulse) when a result's last byte is handed to
the port registers, ``tx_empty`` when nothing is queued or in flight.

``spi_slave`` to ``regfile``: ``request`` (pulse on clk after the
synchronizer), ``request_write``, ``request_addr[6:0]``, ``request_data[31:0]``;
``read_data[31:0]`` from ``regfile`` in the same cycle, held by ``spi_slave``
for the SPI side.

``regfile`` outputs: ``matcher_soft_reset``, ``pixel_soft_reset``, the active
pose ``pose_h0`` to ``pose_h8``, the frame's ``harris_threshold``,
``var_floor`` and ``score_min`` (copied from the host's registers when a camera
frame is accepted, as the pose is), ``monitor_enable``, ``monitor_select``, ``irq``. Inputs: the events
above (``frame_start`` with ``frame_map``, ``frame_discarded``,
``pixel_dropped``, ``result_sent``, ``frame_done``), ``matcher_idle``, frame
open, the frame count and the monitor's ``monitor_code``, ``monitor_code_select``,
``monitor_done`` (pulse on clk per completed conversion).

``monitor_ctl`` runs on the falling edge of ``mon_clk``: it raises the monitor's
START for one monitor cycle, waits for DONE low and then high, and captures
CODE. Its results and done count reach the clk side as registers that are
stable for a whole monitor cycle, since mon_clk is derived from clk.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Notes
   * - clk
     - pad, north
     - 8.333
     - core, SRAMs, every unit's main logic
   * - pix_clk
     - pad, west
     - 10.0
     - asynchronous, forwarded by the camera
   * - spi_sclk
     - pad, north
     - 50.0
     - asynchronous, mode 0
   * - res_clk
     - clk / 2 on its rising edge
     - 16.667
     - forwarded on the res_clk pad
   * - res_phase_clk
     - the res_clk divider sampled on clk's falling edge
     - 16.667
     - rises a quarter period after res_clk, clocks the result port registers
   * - mon_clk
     - clk / 8
     - 66.667
     - the monitor's clock pin, taken after the divider through the test mux

``res_phase_clk`` is the ``res_clk`` divider sampled on the falling edge of clk,
not a second divider, so it always rises a quarter period after ``res_clk``
whatever the reset timing. Two free-running toggles could come out of reset in
the wrong phase, and timing analysis would not see it.

``rst_n`` asserts asynchronously everywhere and is released through a
synchronizer in clk and in pix_clk; the result and monitor domains release from
the core reset through their own synchronizers. The SPI shift logic has no
synchronizer, since spi_sclk is idle while spi_cs_n is high. It is held in reset
while spi_cs_n is high, and after a chip reset until clk arms it. The arming flop
takes spi_cs_n through a synchronizer that runs through the core reset, so it
comes out of the reset armed if chip select was high two clk edges before. Its
sample is two edges old, so for two edges after it is armed a low chip select
disarms it again. A transaction that began before the arming is then back in
reset within two clk cycles, too soon for a command byte, and is ignored whole,
while one that begins after it starts at a clean chip-select edge.

In ``shift`` mode test_mode is 1 and clk runs at 25 MHz; the test clock muxes
put the pix_clk, spi_sclk, res_phase_clk and mon_clk domains on clk, scan_en
opens every clock gate, and test_mode holds every asynchronous reset behind
the reset synchronizers inactive. The synchronizers' own flops take rst_n
directly, as a reset synchronizer must, so the tester holds rst_n high while
shifting.
Eight scan chains enter on ``pix_data[k]`` and leave on ``res_data[k]`` through
the muxes in ``result_tx``.

Crossings:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - pix_clk FIFO write pointer (Gray, 5 bits)
     - clk
     - two-stage synchronizer, bounded at 7.0 ns
   * - clk FIFO read pointer (Gray, 5 bits)
     - pix_clk
     - two-stage synchronizer, bounded at 7.0 ns
   * - FIFO words (16 x 14 bits, pix_clk)
     - clk
     - held data, read behind the synchronized write pointer
   * - SPI request toggle, with held command, address and data
     - clk
     - synchronizer and held data
   * - SPI acknowledge toggle, with held read data (clk)
     - spi_sclk
     - synchronizer and held data
   * - soft resets (clk)
     - pix_clk
     - synchronizer
   * - spi_cs_n
     - clk
     - synchronizer
   * - rst_n
     - clk, pix_clk
     - reset synchronizers

Speed grades
------------

One layout is sold in two grades: 120 MHz (8.333 ns), the specification's, and
133.3 MHz (7.5 ns), for parts that pass a functional test at the faster clock.
The core period is set once for each grade, as CLK_PERIOD of the functional
constraints, and every figure derived from it follows it: res_clk and
res_phase_clk at twice the period, mon_clk at eight times (16.7 MHz at the faster
grade), a setup uncertainty of 3% of each period, the 30% budgets of rst_n and
irq, and the bounds of the asynchronous crossings. The layout is built and closed
at 7.5 ns, and the 120 MHz grade's sign-off runs on the same layout. The pixel
FIFO's Gray pointers are bounded at 7.0 ns at both grades, under the 7.5 ns period
of the read pointer's clock, so that one increment at most is in flight.

7.5 ns is the shortest period that the kit's SRAMs allow with single-cycle
reads: 7.2 ns of derated read, the register's setup and 3% of uncertainty leave
nothing below it without the SRAM clock lead, and a shorter period would need
two-cycle reads, a different microarchitecture.

Timing budgets at the slow corner
---------------------------------

Setup uses the slow corner (1.08 V, 125 C) with 5% derates on cells and nets
and an uncertainty of 3% of each period; hold uses 50 ps at the slow and fast
corners.

**SRAM reads bind.** The kit's macros give data 6.4 to 6.9 ns after their clock,
about 7.2 ns with the derate, against 8.08 ns after uncertainty at the 120 MHz
grade and 7.275 ns at the 133 MHz grade. Read data therefore goes straight into a
register in the SRAM wrapper, with no cell between: the layout moves each read
register beside its data pin after global placement and keeps the data nets from
repair. Each macro's clock pin leads its own read registers.

The lead of a macro is the earliest late-side arrival at the clock pins of that
macro's read-data registers less the late-side arrival at the macro's clock pin,
at slow, on the sign-off's extracted wires. Its bounds:

- At least 0.2 ns. The slowest read at the 133 MHz grade is lane 2 of the line
  buffer, 6.916 ns to B_DOUT with the derate; with 0.02 ns of wire and the scan
  flop's 0.376 ns setup it needs 7.312 ns against the 7.275 ns left after
  uncertainty, a lead of 0.04 ns. The rest, 0.15 ns, covers the difference
  between the placement estimates on which the tree is balanced and the
  extracted wires (up to 0.2 ns was seen between the two for one macro).
- At most 1.2 ns. A lead takes the same time from the macro's input setup. At a
  lead of about zero the longest input path, the map store's bank 2 enable from
  the pixel receiver's row count, arrived 1.544 ns before its required time
  (release 1.1 layout at 7.5 ns), its 0.97 ns enable setup included; 1.2 ns keeps
  0.34 ns of that.

The tree hangs each macro early by the balance tolerance and then delays it to
0.6 ns ahead of its earliest read register; the clock tree check measures each
macro against both bounds and fails outside them. Their inputs also gain hold
from the early clock, against their 0.85 to 1.05 ns input hold.

**Pixel port.** Data is valid from 4.5 to 10.8 ns after the rising edge of
pix_clk at the pin and is captured on the falling edge, 5 ns after the rise.
Data and clock pass the same kind of pad, and a falling input takes the same
0.8 ns as the clock's falling edge, so the pads cancel. With the scan flop's
0.2 to 0.34 ns setup, the setup slack is about -0.18 + 0.95 T - 1.05 w for a
capture tree of delay T and a data wire of delay w, which fails for a small
tree. The clock tree stage moves the eleven capture flops into one cluster
inside the core beside the pix_clk pad, so that their clock has next to no
skew, and gives their clock a delay cell, which puts sampling near the middle
of the window. The pads' wires to the cluster are data, up to about 0.8 mm
from the outer pads, and they are the w of the budget. On the layout of run
025 the capture insertion was 2.45 ns against 3.5 ns, and the slow corner left
1.23 ns of setup at pix_data[0], 0.7 mm below the cluster (about 0.9 ns of
wire by the formula), and 3.64 ns of hold.

**Result port.** The port registers run on res_phase_clk, which rises 4.17 ns
after res_clk, so the default timing pair is the real one: 12.5 ns for setup
and 4.17 ns for hold, against 7.0 and -1.5 ns of board budget, with no
exception. The byte register on clk feeds them over half a clk period.

**SPI.** Half a period is 25 ns. An input changed on the falling edge 10 ns late
leaves 15 ns for the pad and setup; miso, launched on the falling edge, has
13 ns for clock-to-output and the 16 mA pad into the board load.

**Monitor.** Its inputs come from registers on the falling edge of mon_clk and
its code and done are captured on the falling edge too, which gives 33.3 ns
for setup and hold against its 3.0 and 1.0 ns, and 27.3 ns after its 6.0 ns
output delay.

Clock trees
-----------

Insertion delay is at most 3.5 ns at slow from the pad's own pin, on every
active edge: the rising edge at rising-edge registers, and the falling edge at
the falling-edge registers, which are the res_phase_clk sampler on clk, the
pixel capture flops on pix_clk and the monitor interface (the monitor_ctl
registers on the falling edge of mon_clk). The arrivals of the registers of
clk spread by at most 1.0 ns (Power plan gives the bound), and those of
pix_clk by at most 0.5 ns. Two groups stand on a
deliberate offset and are counted apart: the pixel capture cluster, whose
delay centres the pixel window (see the pixel port budget above), and the SRAM
clock pins, each of which leads its own read registers by 0.2 to 1.2 ns for
its read path (Timing budgets at the slow corner).
``scripts/check_clock_tree.tcl`` measures exactly these groups on the routed
layout, with the board edge at the pad pin taken out.

The clk pad is the eighth of the fifteen north pads, between ``rst_n`` and the
SPI pads, and stands over the central channel. Its trunk runs straight down the
channel, which holds no macro, to the core's centre, about 1.1 mm with two
buffers, and the tree spreads from there. With the pad at the east end of the
north side, as in the first layout, 1 ns passed in the trunk alone.

The tree has three parts (release 1.1; runs/014 gives how each part was
judged against the power breakdown of release 1.0):

#. Clock gates are copied before the tree is built, until no copy drives more
   than six registers within 60 um, and every copy stands at the centre of its
   own registers. The weak gate cell drives six within the 150 ps clock slew at
   typical; copies of eight left 2,781 clock pins over it (runs/008), and a
   bound of eight still gives 1,770 copies, since the span bounds most groups.
   A gated register then sits one cell behind the tree's leaf level, and no
   gate grows a subtree of its own across the core. In the first layout the 69
   gates drove up to 703 registers each over 1.4 mm, and gated registers
   arrived up to 0.8 ns after ungated ones.
#. The tree builder builds a tree on every net that clocks registers or gate
   copies, at a fanout of 8, with buffers every 600 um at most. It takes the
   gate copies for macros, whose clusters it lets span 1.5 mm; they are
   clustered as registers are, eight within 60 um. Its leaf buffer is the
   smallest whose load limit, derated by 1.0, covers a cluster (mostly
   ``sg13g2_buf_2``), with ``sg13g2_buf_8`` inside the tree and no dummy
   loads. Release 1.0's leaves were all ``sg13g2_buf_16`` with dummy loads,
   about 18 mW at the workload.
#. Leaves are balanced to a target, the 98th percentile of the leaf arrivals
   at slow. A leaf of clk may arrive up to 0.6 ns ahead of it (the window;
   pix_clk keeps a tolerance of 0.2 ns). Where every leaf under a tree net
   arrives earlier than that, the delay that brings the least early of them
   inside, less 0.05 ns, goes once ahead of that net's driver, at the highest
   such net. Then an early leaf gets delay cells ahead of its registers, sized
   from its deficit and trimmed in later passes. A late leaf is pulled in: the cell
   where its branch leaves the ungated tree hangs on an earlier tree net. The
   SRAM clock pins hang on the tree through buffers of their own, early by the
   balance tolerance, and are then delayed to 0.8 ns ahead of the earliest of
   their own read registers on estimates.

The monitor interface is on a divided clock: the mon_clk divider's
clock-to-output, the test clock mux and mon_clk's own tree add about 2.1 ns
after the divider's clock, so the divider's flops hang early on the tree. On the
routed layout its falling edge reaches the interface registers 3.15 ns
after the pad at slow (the clock-tree check on the extracted wires of run 029).

The irq register drives the irq pad, which takes 3.57 ns into the board's 5 pF
at slow, against a budget of 70% of the period. It takes its clock from the
clock pad's own net, ahead of the tree's first buffer, through a buffer of its
own and a second one beside the register. Its edge arrives 0.64 ns after the
pad at slow, where the other clk registers take 1.66 to 2.52 ns (the clock-tree
check on the extracted wires of run 029).

The balance works from placement estimates, and extraction moves the leaves
unevenly. Releases 1.1 to 1.3 kept a spread of 0.5 ns, which the tree alone
missed on extracted wires, so the final stage applied a table of leaf edits
(``flow/clock_leaf_delays.txt``, written by ``scripts/clock_leaf_eco.tcl`` from
the routed layout and its sign-off SPEF; 52 leaves in release 1.1, runs/014).
The 0.6 ns window on estimates stays inside the 1.0 ns bound on extracted wires,
so the table is empty since release 1.4 and the generator is kept for a tree
that needs it again.

Floorplan
---------

The core is about 1.2 times as wide as tall and sized for 53% utilization,
counted as cell area plus macro area over core area. The macros cover
1.602 mm2 and the monitor 0.030 mm2. The first synthesis gave 0.738 mm2 of
standard cells before scan; scan, the clock trees and repair add about 25%,
so the core needs about 5.0 mm2, near 2,455 x 2,045 um. The die adds 35 um of
core spacing, 180 um pad cells, 70 um bond pads and the 70 um seal ring offset
on each side.

Every SRAM is placed unrotated (R0 or MX), so its Metal4 supply bars run north
to south and cross the Metal5 straps. The kit's SRAMs have all their pins on one
long edge; each faces the logic that uses it. Coordinates are core-relative, x
east and y north, for the 2,300 x 1,920 um core of the first placement; halos
are at least 20 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Arrangement
   * - Pixel strip
     - x 0 to 130, full height
     - the west pads' wires to the receiver's capture cluster beside the
       pix_clk pad, no macros
   * - Map banks
     - x 150 to 1,780, y 0 to 533
     - 2 x 2, bottom row mirrored with pins up, top row pins down, a 150 um
       channel between them for the read registers and the interpolator
   * - Window buffers
     - x 518 to 1,412, y 560 to 679
     - one each side of the central channel, mirrored, pins up
   * - Correlator channel
     - y 679 to 985
     - correlator lanes, fed from both sides
   * - Template macros
     - x 150 to 1,780, y 985 to 1,177
     - side by side, pins down into the correlator channel
   * - Line buffer
     - x 249 to 1,681, y 1,200 to 1,920
     - 2 x 2, bottom row mirrored with pins up, top row pins down, a 280 um
       channel for Harris and patch capture
   * - Central channel
     - x 935 to 995
     - the 60 um gap between the two macros of every row, for the patch bus
       and other north-south routes
   * - East column
     - x 1,800 to the east edge
     - north: SPI and registers; middle: normalizer and result
       transmitter at the east pads; south: warp address path, monitor
       controller
   * - Monitor
     - south edge, x 2,205 to 2,405
     - 25 um placement keep-out, routing blockage over it

The map group is 532.7 um tall (two 191.34 um macros and the channel) and the
line buffer group 719.5 um (two 219.77 um macros and the 280 um channel). Harris
and patch capture, about 9,700 cells at about 21 um2, need 0.20 mm2, 60% of that
channel.

Data flows from the pixel strip north into the line buffer and south into the
map banks, then east through the templates and windows into the correlator and
out at the east pads. On the north side the clock pad and its neighbours
(test mode, scan enable, reset) stand over the central channel, and the SPI and
interrupt pads at the east end over the east column, so the clock and SPI enter
where there are no macros.

Spare cells
-----------

The layout carries groups of spare cells so that a later release can change the
logic in metal alone. Every group holds the same 24 cells, in the smallest size
that the kit has:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D low, RESET_B high, SCE on scan_en, SCD and Q in a scan chain, CLK on clk
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - low
   * - ``sg13g2_inv_1``, ``sg13g2_mux2_1``
     - 2 each
     - low
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4``
     - 1 each
     - low
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 5
     - none; at most eight pins on each tie net, the kit's fanout limit

Gate outputs are left open. The place stage lays a group out in three rows
and fixes it there, so legalization and the later stages never pull it apart.
Names start with ``spare_``: a group is named after its tile (``spare_3_2`` is
column 3 from the west, tile row 2 from the south) or its unit, a cell adds its
kind and an index (``spare_3_2_nand2_1``), a tie net is ``spare_3_2_low_0`` or
``spare_3_2_high_0`` and a flop's output net ends in ``_q``. A later ``[frozen]`` exception or listed case can then name them all as
``spare_*``.

The core is cut into 10 x 8 tiles of 245.5 x 255.6 um, the division nearest a
250 um pitch. A tile whose centre lies over standard-cell rows, clear of the
macros, their halos and the monitor keep-out, takes a group at the free place
nearest that centre. Two more groups stand at the centre of the register file's
and the SPI slave's cells after global placement, where the release 1.3 change
fell. On the layout of run 029 this gives 47 groups and 1,128 cells of
15,350 um2 (0.3% of the core), each group 29.3 x 11.3 um: 45 tiles of the 80,
three to ten in each tile row, with the two unit groups 9.8 and 9.5 um from
their units' centres.

The spare flops take clk ahead of the tree, as the ungated registers do, so the
tree builder puts them on a leaf buffer of the ungated clk tree and never behind
a clock gate, whose copy would clock them only under another unit's enable. In
run 029 the 94 flops sit on 48 such leaves, with a clock slew of at most
137.9 ps at slow on the sign-off's extracted wires against the 150 ps limit.
They join the scan chains like any other rising-edge flop on clk, so the chip
stays full scan and adds no lockup latch of its own (16 in run 029). The sign-off's
structure, equiv and rtl checks pass with the spares in and need no listed
case, since the open outputs have no net.

The gates, the tie cells and the tie nets are don't-touch in every stage, so repair neither
removes, resizes nor buffers them. The flops are not, because repair moves their
scan enable pins onto the scan_en buffers, the tree stages move their clock pins
and hold repair buffers their scan links, and the database refuses each of these
on a kept cell.

A metal-only change takes the group nearest the logic it changes. For a gate,
cut its inputs from the tie net, connect them and its output to the logic, and
reroute the nets touched. For a flop, cut D from its tie (and RESET_B, if the new
register needs the chip reset) and connect D and Q. Its clock and scan enable
stay as they are, so the clock tree and the chains are unchanged. The ECO
script must clear the don't-touch of the cells it uses first. The floorplan
check counts the groups by tile row and unit with their cells, and the clock
tree check lists every spare flop's leaf with its slew.

Power
-----

The core grid is Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal
straps, a core ring fed from the twelve core supply pads, and Metal5 straps
over each SRAM's Metal4 supply bars. Signals stay on Metal1 to Metal5. The grid
stops short of the monitor's keep-out. The estimate is 120 mW, about 60 of it
in SRAM reads, and the static drop is held to 30 mV on each core rail.

The west and east pads join the core ring directly. On the north and south
sides every pad's VDD rail reaches the outer ring through two TopMetal2 straps
of 27.5 um with a 5 um gap. A VDD pad's straps start on its own TopMetal2
plate, and those of every other pad drop onto its TopMetal1 rail through a
14 x 8 TopVia2 array under each strap. The VSS rail crosses the VDD ring on
TopMetal1 to the inner ring. A single 60 um strap would need slits, since TopMetal2 wider
than 30 um must have them (Slt.c.TM2). The split costs little, as the figures
for one connection show (TopMetal2 at 0.0145 ohm/sq, 2.2 ohm a TopVia2 cut):

.. list-table::
   :header-rows: 1

   * - Connection
     - One 60 um strap
     - Two 27.5 um straps
   * - VDD pad, 35 um of TopMetal2
     - 8.5 mohm
     - 9.2 mohm
   * - Other pads, 42 um of TopMetal2 and the cuts
     - 19.4 mohm (240 cuts)
     - 21.0 mohm (224 cuts)

Each of the four VDD pads on these sides carries about a sixth of the core's
100 mA, which adds 0.01 mV across its connection. Even the whole 100 mA through
one connection with cuts would add only 0.16 mV. The static drop analysis feeds
each of these pads at the ends of its straps inside the pad, so its figures
carry the connections; a pad that the ring reaches directly is fed on the ring
beside it (``scripts/power_sources.py``). On the layout of run 029 the drop is
2.77 mV on VDD and 2.79 mV on VSS fed so. On release 1.5's layout the same
feed read 3.14 and 2.93 mV, against 3.17 and 2.94 mV fed where each connection
meets the ring (run 027): the two feed points of a pad's straps spread its
current over the ring, which outweighs the straps' resistance.

The monitor's AVDD and AVSS stay off the core grid. They are sized by
resistance: 24 mV at 3 mA allows 8 ohm for both rails, so each rail gets at
most about 3 ohm, with at least 60 cuts on each of Via2 to Via4 and 10 on
TopVia1 at each pad, and straps of at least 10 um on TopMetal1 and TopMetal2
around the monitor's flanks to its north pins, which its abstract puts on
TopMetal1. The analog pads join through their pad pin, never through padres.
Each landing's cut arrays start 0.5 um above the pad cell's top edge, because
the pad's own Via2 array reaches to 0.05 um below that edge and a cut in an
array keeps 0.29 um from other cuts (V2.b1). The sign-off's DRC does not see
the cuts inside the kit's cells, so the kit's decks were run on a window of the
four analog pads for this spacing (runs/029).

Fill
----

Front-end fill (Activ and GatPoly) goes only where no cell stands: the gaps of
the pad ring, the band between ring and core, and the macro halos and channels.
Both layers share one lattice, a 5 um grid in which every other column is
shifted up by 2.5 um. Each 3.4 um Activ square carries a 5.0 x 1.4 um GatPoly
bar across its middle, which passes the square by 0.8 um on either side against
the 0.18 um of GFil.j, and a square without room for its bar is drawn alone. A
bar therefore never ends on or inside a square. The fill script prints each
layer's density before and after fill, globally and in the 800 um windows of
the kit's density rules. On the layout of run 029 it gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Lowest window
     - Rule
   * - Activ
     - 41.75%
     - 37.75%
     - 35 to 55% global, 25 to 65% a window
   * - GatPoly
     - 18.83%
     -
     - at least 15% global

Power plan
----------

The budget is 105 mW at the 120 MHz workload, as the sign-off counts it: the
line buffer SRAMs' clock-pin power is added back per macro
(``power.macro_mw``, from ``scripts/sram_clock_power.py``), the spare cells are
in, and the analog pads' open padres pins count the 32.7 mW that the kit's pin
gives them. Release 1.3 read 110.47 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 (mW)
   * - clock gates
     - 4.7
   * - clock tree
     - 13.6
   * - clock balance
     - 7.4
   * - clock leaf ECO
     - 0.4
   * - register clock pins
     - 14.0
   * - SRAMs
     - 22.2
   * - pads
     - 37.1
   * - data logic
     - 7.4
   * - leakage
     - 3.7

So 5.6 mW must go, with about 0.15 mW more for the spare flops' clock pins.
With every other row as it is, the balance cells, the leaf ECO cells and any
new hold buffers may spend 2.15 mW together, against 7.8 mW. Each lever was
measured at the tree stage of the new base's placement before its tree was
rebuilt (runs/021): the breakdown script on the balanced tree's DEF, with wires
estimated from placement and release 1.3's workload activity. The SRAM row
there leaves out the line buffer correction of 6.2 mW, which no lever changes.

.. list-table::
   :header-rows: 1

   * - Tree
     - At the tree stage (mW)
     - Change
   * - release 1.3's tree scripts, 2,189 balance cells
     - 105.89
     -
   * - clock gate copies of up to eight (1,791 against 1,854)
     - 105.13
     - -0.76
   * - leaf buffers at a derate of 1.0, mostly ``sg13g2_buf_2``
     - 103.99
     - -1.90
   * - clk leaves balanced to a window of 0.6 ns (58 balance cells)
     - 99.53
     - -6.36
   * - the same at 0.8 ns (33 cells)
     - 99.34
     - -6.55
   * - window of 0.6 ns and ``sg13g2_buf_2`` leaves (chosen)
     - 97.76
     - -8.13
   * - the same with copies of eight
     - 97.79
     - -8.10

The SRAM accesses give nothing: every camera pixel reads the four line buffer
lanes once and writes one, the bench's SRAM probes hold every macro's reads
to the counts that the workload needs and fail any access while idle, and a
macro whose enable is low draws no clock-pin power in its Liberty view.
Copies of eight save little once the window is taken, because the 60 um span
bounds most groups, so the six-register copies stay. After timing repair at
the tree stage the chosen tree reads 97.72 mW against 105.90 mW, with 767 hold
buffers against 508.

The spread of clk's register arrivals was 0.5 ns up to release 1.3, a figure
of this plan that no requirement set. The design's own bounds are:

- The sign-off's port window in shift: every register on a port path must lie
  within 1.2 ns (3% of 40 ns) of the mean clk arrival, and in shift nearly
  every scan flop is on one. A spread of S keeps every register within S of a
  mean that lies inside the range, so S of 1.2 ns at most. Groups that hang on
  the tree apart from the registers must stay near that mean. Release 1.2 read
  1.120 ns here, at the result port registers (3.385 ns), and a wider spread
  lowers the mean, so the test clock input of the res_phase_clk mux hangs
  0.8 ns early and brings those registers nearer.
- Setup at 7.5 ns between registers far apart in the tree: timing repair at the
  tree stage left the same worst path at windows of 0.2, 0.6 and 0.8 ns (the
  irq port, -0.042 ns before routing), and the first routed layout with the
  0.6 ns window read +0.039 ns at 7.5 ns against +0.032 ns in release 1.2. The
  next, with the spare cells, read -0.010 ns from the correlator's statistics
  (behind a clock gate copy, 2.355 ns) to the normalizer's product registers
  (1.892 ns). Those paths bind at 7.5 ns, so the normalizer's registers are
  held to the 0.2 ns tolerance inside the window (234 delay cells), and setup
  at 7.5 ns then read +0.328 ns (runs/022).
- Hold buffers on short paths: 508 at the 0.2 ns tolerance, 714 at a 0.6 ns
  window and 681 at 0.8 ns, in both modes at the tree stage.
- The result port registers, balanced on their own behind res_phase_clk: the
  3.5 ns insertion holds them, and the res_phase_clk sampler hangs 1.0 ns ahead
  of the target.
- The SRAM leads of 0.2 to 1.2 ns: each macro hangs against its own read
  registers, whatever the spread; 0.8 ns on estimates keeps them in range.
- The insertion of 3.5 ns, at the latest register.
- The Gray pointer bound of 7.0 ns, which the crossings judge without clock
  latency, so the spread cannot reach it.

The port window binds. The project's clock tree check holds clk's spread to
1.0 ns, the window's 1.2 ns less 0.2 ns for the groups that hang apart and for
the error of the estimates, and the tree is built to a window of 0.6 ns on
estimates, which extraction turned into 0.791 ns on the first routed layout.

Latency and throughput
----------------------

A landmark takes 20,736 / LANES correlator cycles plus about 60 of overhead, and
the warp of the next landmark overlaps it. The last band's corners are final at
row 503 + 3, but the correlator waits until the band's last row has been
captured, so after the frame's last pixel the eight landmarks of band 3 take the
first warp (about 600 cycles), eight correlations and the result drain: about
11,500 cycles at 16 lanes, against the specification's 17,000.

Verification
------------

The reference model (``model/``) computes results from a map and a frame
exactly as above. The test images are generated from it into ``tests/cases/``.
The self-checking testbench in ``tb/`` drives the chip's pins and compares every
result with the model's.

RTL freeze
----------

The RTL is frozen from the commit that declares it in this section and in the
README. The outline at freeze is the one measured from the design's cell area:
1.03 mm2 of cells after scan, trees and repair and 1.63 mm2 of macros and
monitor, 2.66 mm2 in all, give 53% on a core of about 2,455 x 2,046 um. The core
is 2,455.2 x 2,044.98 um (aspect 1.20) inside a die of 3,166 x 2,756 um
(8.73 mm2). The clock tree rebuild (runs/008) added gate copies and balance
cells, and the final layout read 54.0%, within the one point that the floorplan
check allows; the layout of release 1.6 reads 53.0% (runs/029). From here an RTL change needs a reason from a report,
a review or a failing test.

One change was made after freeze. The sign-off's crossing report listed the two
soft reset bits of CONTROL as a crossing of scheme "other", because they were
ORed on clk before their synchronizer into pix_clk, and a write that cleared one
bit and set the other could glitch the OR. The OR is now registered on clk, so
the synchronizer's first stage sees a single register (``soft_reset_any`` in
``clock_reset``). This adds one clk cycle to a soft reset's way into pix_clk.

A second change came with the 133 MHz grade. At 7.5 ns the normalizer's path from
its state register through the state decode, the operand mux and the shared 20 x
20 multiplier into ``product[36]`` missed setup at slow by 0.062 ns, and eleven
product and remainder endpoints of the normalizer failed (layout of the release
1.1 netlist resynthesized at 7.5 ns, sign-off extraction; runs/015). The operand
select is now a 9-bit one-hot register, ``operand_select``, loaded from the next
state beside the state register, so no decode stands ahead of the multiplier. It
adds 9 register bits and no cycle; the sequence, the latency and the throughput
are unchanged. A pipeline register in the multiplier was not taken: it would add
a cycle to each of the normalizer's steps, by estimate up to 324 core cycles a landmark (81 records of up to four products)
against the 206 that the throughput goal leaves.

Release 1.3: single monitor conversions
---------------------------------------

While ``monitor_enable`` is set, a conversion ends every 112 core cycles (933 ns
at 120 MHz, 840 ns at 133 MHz), and one SPI transaction takes 2.0 to 2.4 us, so a
host that clears ``monitor_done`` finds it set again before it can look, and the
``monitor_done`` interrupt cannot be serviced. Release 1.3 adds
``CONTROL.monitor_single`` (bit 5) for one conversion at a time, as the interface
specification describes, and raises the ID version to 0x02. Bit 4 would fail the
SPI test's first pattern, which sets it together with ``monitor_enable`` and reads
the enable back.

The change is an ECO on release 1.2's routed database, which stays frozen: rtl/,
tb/, the test cases, the constraints, flow/ and release 1.2's two configurations
are unchanged, and make rebuilds that database from them byte for byte. The RTL
change and the bench's seventh run are patches in ``eco/``, applied to copies.
``eco/monitor_single.tcl`` is the ECO stage, run on ``6_final.odb`` of the frozen
build.

The logic. ``monitor_single`` is a scan flop on ``monitor_enable``'s clock leaf
and reset net, loaded by a write to CONTROL through a mux. The mux takes write
data bit 5 behind the hold delay (``hold4627``) that the register file's other
loads of it already take: straight from ``request_hold_data[5]`` the new
register missed hold in shift by 0.063 ns at fast. The clear takes the
conversion's clk-side ``monitor_done``, which already reaches the register file,
and not the monitor controller's start state, whose flops sit 1.8 mm away at the
monitor: a NAND of ``monitor_done`` and ``monitor_single`` and an AND with
``monitor_enable`` replace the enable in the hold term of its next state, so a
write to CONTROL still wins. Three gates change the read data: an AO21 adds
``monitor_single`` at CONTROL[5], and an AND and an OR turn the ID version from
0x01 to 0x02. Each uses a decode that the frozen read mux already has
(``_48705_`` for CONTROL, ``_72345_`` and ``_72344_`` for ID, ``_48707_`` for a
write to CONTROL), found by evaluating the frozen netlist over all 128
addresses.

The paths. Thirteen frozen nets change their pins and seven are new, 20 in all
(with the scan link below).
Their slacks on the frozen layout at 7.5 ns, slow corner, functional mode, with
release 1.2's extracted wires (``eco/frozen_paths.tcl`` on run 016's SPEF), leave
room for the added gate and wire. Hold in shift mode is not in this table; it
was found short on the first write data pin by the sign-off (runs/018).
The read data pins here are the frozen register pins that each new gate now
drives:

.. list-table::
   :header-rows: 1
   :widths: 42 14 12 12

   * - Pin
     - Place (um)
     - Setup (ns)
     - Hold (ns)
   * - ``control[2]`` D, where the clear joins
     - 2607, 1081
     - 4.010
     - 1.328
   * - ``monitor_done`` Q
     - 2598, 1270
     - 6.151
     - 0.481
   * - ``_48712_`` A2, the hold term
     - 2304, 1092
     - 5.530
     - 1.328
   * - ``hold4627`` X, write data bit 5 behind its hold delay
     - 2330, 1266
     - 5.255
     - no hold check (SPI crossing)
   * - ``control[3]`` SCD, the scan link that the new flop joins
     - 2609, 1085
     - 6.239
     - 0.787
   * - ``read_data_hold[0]`` D
     - 2326, 1213
     - 2.881
     - 0.738
   * - ``read_data_hold[1]`` D
     - 2347, 1206
     - 2.396
     - 0.823
   * - ``read_data_hold[5]`` D
     - 2362, 1217
     - 2.837
     - 0.777

The normalizer's 32 ps paths lie in the east column, far from these. The
clear comes on edge 8n + 5 and the controller samples the enable on edge 8n +
10, the same single-cycle path from ``control[2]`` to the monitor clock's
falling edge that release 1.2 times. No timing exception is added.

The placement. Each new cell takes a run of abutting fill and decap cells in the
rows beside the pin that it serves, with no Metal1 or Metal2 signal wire over it,
so that the router reaches its pins without moving a neighbour's wire. Fill cells
go back into what is left of each run, and no frozen cell moves. The frozen nets
that lose a pin (``control[2]`` and the three read data nets) are routed anew;
those that only gain one keep their wire and get a branch. The clock tree gains
the new flop as the third sink of ``clknet_leaf_189``, which drives
``control[2]`` and ``control[3]``.

The register is a scan flop and joins chain 2 between ``control[2]`` and
``control[3]``, which share its clock leaf and edge, so the link needs no
lockup latch. Scan is full, and the scan shift check holds every flop of the
netlist to a chain. The chain grows from 1,007 to 1,008 flops, under the
2,048 that the shift length allows, and its scan enable (``net896``) gains a
load. The ECO stage writes the chain list of its layout from the frozen one.

Power. The seven cells add 0.005 mW to the clock network and microwatts
elsewhere. While the ECO was built, the sign-off's SRAM figures turned out low:
its power analysis weighs a Liberty condition on a clock pin by the product of
its pins' duties, and the line buffer ties MEN to WEN and MEN to REN, so each
access of duty d counted d * d. The ECO configurations add the difference back
(``power.macro_mw``, from ``scripts/sram_clock_power.py``): 6.2 mW at 120 MHz
and 7.3 mW at 133 MHz. The chip then draws 110.5 mW at the 120 MHz workload,
over the 105 mW budget, as release 1.2 already did; a lower figure needs a new
base (the line buffer's reads are one per camera pixel and macro, which the
architecture fixes).
