Kauri-TRN interface
===================

Kauri-TRN takes camera frames and a map tile on its west pixel port, finds the
strongest corner in each of 32 tiles of a camera frame, matches each corner's
patch against the map through the predicted pose, and sends one 8-byte result a
tile out of its east result port. The host sets the pose and configuration and
reads status and monitor readings over SPI. This document gives what is seen at
the chip's pins and registers, fully enough to verify the chip from.

Pins
----

All signal pins are 1.2 V CMOS through the kit's I/O cells. Inputs are sampled
inside the chip; outputs come from registers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz (8.333 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts asynchronously everywhere.
   * - ``pix_clk``
     - in
     -
     - Pixel clock forwarded by the camera, 100 MHz, asynchronous to ``clk``.
   * - ``pix_data[7:0]``
     - in
     - ``pix_clk``
     - Pixel value. Sampled on the falling edge of ``pix_clk``. Scan input
       of chain k on ``pix_data[k]`` in scan shift.
   * - ``pix_fv``
     - in
     - ``pix_clk``
     - Frame valid.
   * - ``pix_lv``
     - in
     - ``pix_clk``
     - Line valid. A pixel is taken on each sampling edge with both
       ``pix_fv`` and ``pix_lv`` high.
   * - ``map_sel``
     - in
     - ``pix_clk``
     - Sampled at the rise of ``pix_fv``. High marks a map frame.
   * - ``res_data[7:0]``
     - out
     - ``res_clk``
     - Result byte. Scan output of chain k on ``res_data[k]`` in scan shift.
   * - ``res_valid``
     - out
     - ``res_clk``
     - High for each result byte.
   * - ``res_last``
     - out
     - ``res_clk``
     - High with the eighth byte of a result.
   * - ``res_clk``
     - out
     -
     - Forwarded result clock, ``clk`` / 2 (60 MHz). The receiver samples on
       its rising edge.
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 20 MHz, mode 0 (idle low, data sampled on the rising
       edge, changed on the falling edge).
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low. It must stay high for at least 50 ns
       between transactions.
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in, most significant bit first.
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, changed on the falling edge of ``spi_sclk``.
   * - ``irq``
     - out
     - ``clk``
     - Interrupt, active high, level: any bit set in both ``IRQ_STATUS`` and
       ``IRQ_ENABLE``.
   * - ``test_mode``
     - in
     - static
     - 0 in use. 1 puts every clock domain on ``clk`` and holds every
       asynchronous reset behind the reset synchronizers inactive, for scan.
       The synchronizers' own flops take ``rst_n`` directly, so ``rst_n``
       must be held high while shifting.
   * - ``scan_en``
     - in
     - ``clk``
     - 0 in use. 1 shifts the scan chains and opens every clock gate.

The south side carries the monitor's two AVDD and AVSS pads, and six core and
six I/O supply pairs are spread over the four sides. The pad list in package
order is written by the layout flow.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Reference
     - Min (ns)
     - Max (ns)
   * - ``pix_data``, ``pix_fv``, ``pix_lv``, ``map_sel`` input delay
     - rising ``pix_clk`` at its pin
     - 0.8
     - 4.5
   * - ``res_data``, ``res_valid``, ``res_last`` output delay
     - rising ``res_clk`` at its pin
     - -1.5
     - 7.0
   * - ``spi_mosi``, ``spi_cs_n`` input delay
     - falling ``spi_sclk``
     - 0
     - 10
   * - ``spi_miso`` output delay
     - rising ``spi_sclk``
     - 0
     - 12

Scan shift
~~~~~~~~~~

With ``test_mode`` and ``scan_en`` at 1, ``rst_n`` high and ``clk`` at 25 MHz,
every ``clk`` cycle moves chain k one flop on from ``pix_data[k]`` towards
``res_data[k]``, which shows the chain's last flop. The layout flow writes the
chains' order. No chain is longer than 2,048 flops, so after 2,048 cycles with
``pix_data`` at 0 every ``res_data`` pin reads 0.

Pixel port
----------

A frame starts with the rise of ``pix_fv`` and ends with its fall. ``map_sel``
at the rise selects a map frame (1) or a camera frame (0). Within a frame, each
line is a run of ``pix_lv`` high. Columns count from 0 at the rise of ``pix_lv``
and rows from 0 at the rise of ``pix_fv``; a row ends with the fall of
``pix_lv``. ``pix_fv`` must rise at least one ``pix_clk`` cycle before the first
``pix_lv`` of the frame.

The receiver leaves ``rst_n`` on the second rising ``pix_clk`` edge after
``rst_n`` rises. A rise of ``pix_fv`` is a high sample after a low one, and the
first sample that counts is taken on the last falling edge before that release.
A frame already under way then is ignored until ``pix_fv`` falls and rises
again, while a frame whose rise is sampled on any later falling edge, the
first one after the release included, is accepted.

A camera frame is 512 x 512 pixels and a map frame 128 x 128. Pixels beyond
column 511 or row 511 of a camera frame, or beyond 127 of a map frame, are
dropped and counted in ``DROP_COUNT``. A frame with fewer lines, or lines with
fewer pixels, is accepted as it comes (see short frames below).

A frame is accepted only while the matcher is idle, which is when no frame is
open and every result of the last camera frame has entered the result port's
output registers. The start is judged when its marker reaches the core, two
``pix_clk`` cycles and three or four ``clk`` cycles after the rise at the pin,
so a frame that starts up to four ``clk`` cycles before the receiver samples
byte 7 of the last result is accepted, as is one that starts at or after that
sampling edge or in the first ``pix_clk`` cycle after a map frame ends. One
that starts six ``clk`` cycles or more before that edge is discarded whole, and
between the two it depends on the phase of the clocks. Nothing is lost either
way, since an accepted frame's results follow the last ones in order. A
discarded frame sets ``ERRORS.discarded`` and ``IRQ_STATUS.frame_discarded``,
and ``ERRORS.discard_count`` counts it.

Map frames write the map tile. Pixel (row y, column x) of a map frame becomes
map pixel M[y][x]. The map is kept until it is overwritten by a later map
frame; it is not cleared by any reset.

Result port
-----------

Each accepted camera frame gives exactly 32 results, in tile order 0 to 31, once
each band of four has been matched. A result is eight bytes on consecutive
``res_clk`` cycles, byte 0 first, with ``res_valid`` high on each and ``res_last``
high on byte 7. Between results ``res_valid`` is low for at least one cycle.
Data, ``res_valid`` and ``res_last`` change a quarter period after each rising
edge of ``res_clk`` and are stable at its next rising edge.

The 64-bit result word, with byte 0 holding bits 7:0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``col``
     - Corner column c in the camera frame (0 when there is no corner)
   * - 17:9
     - ``row``
     - Corner row r (0 when there is no corner)
   * - 22:18
     - ``tile``
     - Tile index, band x 8 + column of tiles
   * - 26:23
     - ``dx``
     - Column offset of the peak, two's complement, -4 to +4
   * - 30:27
     - ``dy``
     - Row offset of the peak, two's complement, -4 to +4
   * - 46:31
     - ``score``
     - Peak score, the square of the normalized correlation in units of
       1/65,536, at most 65,535
   * - 47
     - ``no_corner``
     - The tile has no corner above the threshold, or was not finished
   * - 48
     - ``outside_map``
     - Some window sample fell outside the map and was clamped
   * - 49
     - ``low_score``
     - A peak was found and its score is below ``SCORE_MIN``
   * - 50
     - ``edge_peak``
     - The peak lies on the edge of the search range (dx or dy is -4 or +4)
   * - 51
     - ``flat_window``
     - No offset was a candidate (window variance below the floor or
       correlation not positive everywhere), or the template is flat
   * - 52
     - ``short_frame``
     - The frame ended before the tile's band was complete
   * - 55:53
     - reserved
     - 0
   * - 63:56
     - ``frame``
     - Count of accepted camera frames since reset, modulo 256; the first
       frame after reset carries 1

A tile with ``no_corner`` has ``col``, ``row``, ``dx``, ``dy`` and ``score`` at 0
and no other flag but ``short_frame``. A tile with ``flat_window`` has ``dx``,
``dy`` and ``score`` at 0, and neither ``low_score`` nor ``edge_peak``.

Short and long frames
~~~~~~~~~~~~~~~~~~~~~

The fall of ``pix_fv`` always closes a frame. A line whose ``pix_lv`` falls on
the sampling edge where ``pix_fv`` falls has ended, while one still running
when ``pix_fv`` falls has not. A band is complete when the line of its last row
(127, 255, 383 or 511) has ended. Tiles of bands that were not
complete are reported with ``no_corner`` and ``short_frame``, so 32 results still
leave. Within a complete band, a tile whose corner window or patch reaches
pixels that a short line never delivered gets a result whose values are not
specified; its presence and position in the order are.

SPI
---

A transaction is framed by ``spi_cs_n`` low and starts with a command byte: bit
7 is 1 for a read and 0 for a write, and bits 6:0 are the register address.

- Write: the command byte and 32 data bits, most significant first. The write
  takes effect within four rising ``clk`` edges after the 40th rising edge of
  ``spi_sclk``. A write cut short by ``spi_cs_n`` rising is dropped.
  ``spi_miso`` is 0 throughout a write.
- Read: the command byte, 8 dummy bits (``spi_mosi`` ignored), then 32 data bits
  on ``spi_miso``, most significant first. The first data bit is driven after
  the 16th falling edge. ``spi_miso`` is 0 during the command and dummy bytes.

Bits after the 40th in one transaction are ignored. ``spi_miso`` is 0 after the
data, and for the rest of a transaction that ``rst_n`` abandoned. A read returns
the register's value as it was between the 8th and the 16th rising edge; a read
while the core is in reset returns zeros. Unused addresses read 0 and ignore
writes.

Registers
---------

All registers are 32 bits. Reset values are those after ``rst_n``. Bits that a
row does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B54_LL02
     - [31:16] 0x4B54, [15:8] LANES (number of correlator lanes), [7:0]
       version 0x02 (0x01 in parts without single conversions)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``matcher_reset``, [1] ``pixel_reset``, [2] ``monitor_enable``,
       [3] ``monitor_select`` (0 temperature, 1 supply), [5]
       ``monitor_single`` (one conversion for each write that sets
       ``monitor_enable``); [4] reads 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] ``busy`` (matcher not idle), [1] ``pose_pending``, [2] ``frame_open``
       (an accepted frame is open; ``busy`` and ``frame_open`` show accepted
       frames only),
       [15:8] ``pose_sequence`` of the active pose, [23:16] ``frame`` count,
       [28:24] ``results_sent`` of the current frame (0 to 31; 0 again after
       the 32nd)
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``frame_done`` (32nd result sent), [1] ``frame_discarded``,
       [2] ``monitor_done``, [3] ``pose_applied``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x05
     - ``HARRIS_THRESHOLD``
     - RW
     - 0x0001_0000
     - signed; a corner's response must exceed it. Taken when a camera frame
       is accepted, as are ``VAR_FLOOR`` and ``SCORE_MIN`` (see Ordering)
   * - 0x06
     - ``VAR_FLOOR``
     - RW
     - 0x0004_0000
     - unsigned; window variance term ``vw`` below it is never a candidate
   * - 0x07
     - ``SCORE_MIN``
     - RW
     - 0x0000_4000
     - [15:0]; a peak score below it sets ``low_score``
   * - 0x08
     - ``POSE_COMMIT``
     - WO
     - 
     - any write commits the shadow pose; reads 0
   * - 0x09
     - ``ERRORS``
     - W1C
     - 0
     - [0] ``discarded`` (sticky, write 1 to clear), [31:16]
       ``discard_count`` (saturating, cleared with bit 0)
   * - 0x0A
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - [15:0] pixels of accepted frames dropped beyond the frame size,
       saturating at 0xFFFF
   * - 0x0B
     - ``MONITOR``
     - RO
     - 0
     - [11:0] ``code``, [12] ``select`` of that code, [15] ``valid`` (a
       conversion has completed since reset), [23:16] ``count`` of
       completed conversions, modulo 256
   * - 0x10 to 0x18
     - ``POSE_H0`` to ``POSE_H8``
     - RW
     - see below
     - shadow homography coefficients, signed

Soft resets
~~~~~~~~~~~

``CONTROL.matcher_reset`` holds the matcher (every unit on ``clk`` behind the
pixel FIFO, up to and including the result port) in reset while it is 1: open
frames are dropped, queued landmarks and results are lost, the result port
stops at once (``res_valid`` low from its next cycle), and the matcher becomes
idle. Registers, the pose sets, ``STATUS.frame`` and ``pose_sequence`` and the
map are kept, and ``results_sent`` reads 0. ``CONTROL.pixel_reset`` holds the
pixel receiver in reset while it is 1. Either one makes the receiver drop the
frame in progress and accept nothing until the next rise of ``pix_fv`` after
the bit is cleared. A frame that starts while a soft reset holds the receiver,
or before the receiver leaves ``rst_n``, is ignored and is not counted as
discarded. A map frame cut by either soft reset keeps the rows that it
delivered, the row in progress in part, and the later map pixels unchanged. A
frame dropped so by ``pixel_reset`` alone ends, for the matcher, as a short
frame: the rest of its 32 results leave with ``no_corner`` and ``short_frame``. They leave as soon as the bands completed
before the reset are matched, while ``pixel_reset`` may still be set and
``pix_fv`` still high.

A write to either bit reaches the receiver at most 100 ns after its 40th
rising edge of ``spi_sclk``. The release is the moment a clearing write reaches
it, and a frame may start in the first ``pix_clk`` cycle after the release.

A line of the frame in progress counts as ended only if ``pix_lv`` fell before
the reset reached the receiver. The frame's end follows the last such line, so
a band whose last line ended before the reset is matched as usual, while the
line in progress, and any that ends later, is never delivered. For example, a
pixel reset that arrives just after the end of row 127 still lets band 0 be
matched, and one that arrives just before it leaves all 32 results short.

Pose
----

The host writes ``POSE_H0`` to ``POSE_H8`` (the shadow set) and then writes
``POSE_COMMIT``. The commit copies the shadow set into a staged set and sets
``STATUS.pose_pending``. When a camera frame is accepted, a pending staged set
is copied into the active set, ``pose_pending`` clears, ``pose_sequence``
increments and ``IRQ_STATUS.pose_applied`` is set. The whole frame is matched
with the active set it started with. A commit in the same cycle as a frame's
acceptance is staged for the next frame, while the set staged before it goes
active now. Writes to the shadow set never reach a frame without a commit.

The homography maps camera pixel (x, y) to map position X = (H0 x + H1 y + H2) /
(H6 x + H7 y + H8), Y = (H3 x + H4 y + H5) / (H6 x + H7 y + H8). H0, H1, H2,
H3, H4 and H5 are signed with 16 fractional bits; H6, H7 and H8 signed with 30
fractional bits. The reset values map the camera frame onto the map tile at a
quarter scale: H0 = H4 = 0x0000_4000, H8 = 0x4000_0000, the rest 0.

Monitor
-------

With ``CONTROL.monitor_enable`` set, the chip converts continuously on the
monitor, temperature or supply as ``CONTROL.monitor_select`` gives, one
conversion every 14 monitor clock cycles (933 ns). Each completed conversion
updates ``MONITOR`` and sets ``IRQ_STATUS.monitor_done``. Clearing
``monitor_enable`` lets a conversion in progress complete and starts no more.
A conversion takes ``monitor_select`` when it starts, so a new select applies
from the next conversion.

The monitor clock is ``clk`` / 8 and starts with the chip reset, so
conversions keep a fixed phase to the release of ``rst_n``. Number the rising
edges of ``clk`` from the first one after ``rst_n`` rises as edge 1. Every
conversion ends on an edge 8n + 5, where it sets ``IRQ_STATUS.monitor_done``
with its reading already in ``MONITOR``, and ``irq`` (with ``monitor_done``
enabled) rises on the next edge. While ``monitor_enable`` stays set, the
conversions follow one another without a gap, so they end exactly 112 clock
cycles apart. An idle controller looks at ``monitor_enable`` on every edge 8n +
2, as it stood before that edge, and a conversion that starts there ends 107
edges later: a write that lands on edge 8n + 1 ends its conversion on edge
8n + 109.

Single conversions
~~~~~~~~~~~~~~~~~~

With ``CONTROL.monitor_single`` set, a write that sets ``monitor_enable`` gives
exactly one conversion and one ``IRQ_STATUS.monitor_done``. The edge 8n + 5 on
which the conversion ends both sets ``monitor_done`` and clears
``CONTROL.monitor_enable``, and the controller looks at ``monitor_enable`` for
its next start only on edge 8n + 10, so no second conversion starts. A host
that waits for ``irq``, reads ``MONITOR`` and clears ``monitor_done`` sees
``irq`` low until it starts the next conversion. With ``monitor_single`` clear,
conversions run continuously as above, with the same phase and rate.

The special cases:

- A host write to ``CONTROL`` on the edge of the clear wins, as the SPI write
  does for every RW field: ``monitor_enable`` takes the written value. A write
  of ``monitor_enable`` and ``monitor_single`` there gives one more conversion,
  which ends 112 edges after the one before.
- A write that sets ``monitor_enable`` while a single conversion runs, with the
  bit still set, starts nothing of its own. The conversion in progress ends,
  clears the bit and is the only one. A host starts the next conversion after
  ``monitor_done``, or once it reads ``monitor_enable`` as 0.
- The mode on the edge where a conversion ends decides. A write that sets
  ``monitor_single`` and keeps ``monitor_enable`` during continuous conversions
  makes the conversion in progress the last one. A write that clears
  ``monitor_single`` and keeps ``monitor_enable`` during a single conversion
  turns it into continuous conversions without a gap.
- Clearing ``monitor_enable`` during a single conversion lets it complete, as
  in continuous mode, and the clear at its end then changes nothing.
- The chip's clear changes ``monitor_enable`` alone. The soft resets reach
  neither ``CONTROL`` nor the monitor controller, so ``monitor_single`` keeps
  its value under either of them. A write to ``CONTROL`` writes every field,
  so a host that sets or clears ``matcher_reset`` or ``pixel_reset`` writes
  ``monitor_single`` and ``monitor_enable`` with it as it wants them. ``rst_n``
  clears ``monitor_single``.

Parts with single conversions read version 0x02 in ``ID``. Earlier parts read
0x01, and there ``CONTROL[5]`` reads 0 after a write of 1.

SRAM activity
-------------

About half of the chip's power goes into SRAM reads, so each SRAM is enabled
only for the accesses below. While the matcher is idle (``STATUS.busy`` low),
no SRAM is enabled at all. A landmark without a corner, ``short_frame`` tiles
included, causes no access, and neither do dropped pixels or discarded frames.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - SRAMs
     - Reads
     - Writes
   * - Map, four 512x64 banks
     - 576 on every bank for each landmark with a corner, one for each
       window sample, whether or not the sample falls on the map
     - one on one bank for each pixel of a map frame (4,096 on each bank
       for a whole frame)
   * - Line buffer, four 512x32 two-port
     - one on every macro for each camera pixel kept
     - one on one macro for each camera pixel kept
   * - Template store, two 512x64
     - 144 on both for each landmark with a corner (16 columns in each of
       9 passes)
     - 16 on both each time a tile's best corner so far is captured, which
       depends on the image
   * - Window buffers, two 256x32
     - 864 for each landmark with a corner (6 words of 16 columns in each of
       9 passes), on the buffer that holds its window
     - 144 for each landmark with a corner (6 words of each of 24 columns)

Resets and traffic
------------------

- ``rst_n`` resets everything but the map and SRAM contents. An SPI transaction
  in progress when ``rst_n`` falls is abandoned. The next one may start
  (``spi_cs_n`` falls) three ``clk`` cycles after ``rst_n`` rises, with
  ``spi_cs_n`` high until then. One whose ``spi_cs_n`` falls earlier is taken
  whole or ignored whole, never in part, and one under way when ``rst_n``
  rises is ignored.
- ``spi_cs_n`` high resets the SPI shift logic, so every transaction starts
  clean.
- A register write and a hardware update of the same register in one cycle:
  the SPI write wins for RW fields, and a W1C bit set by hardware in the cycle
  of its clearing write stays set. A pixel dropped in the cycle of the write
  that clears ``DROP_COUNT`` is counted after the clear, and a frame discarded
  in the cycle of the write that clears ``ERRORS`` leaves ``discarded`` at 1
  and ``discard_count`` at 1.

Ordering
--------

- A map frame and a camera frame are never processed at once: a frame is only
  accepted while the matcher is idle.
- Pose writes and commits can come at any time; the rule above decides which
  frame a commit applies to.
- ``HARRIS_THRESHOLD``, ``VAR_FLOOR`` and ``SCORE_MIN`` can be written at any
  time and read back at once, but the matcher takes them when a camera frame
  is accepted, so every tile and landmark of a frame is judged with one value
  of each. A write applies from the next camera frame accepted after it, and
  one in the cycle of an acceptance from the frame after that.
- Patch capture and the correlator share the template store; capture wins and
  the correlator waits one cycle. The outcome does not change.
- The correlator starts a landmark only once its window is complete and its
  band's last row has been captured, so no template is read before it is
  written.
