Integration notes
=================

Kauri-TRN is handed over as a whole chip: the GDS with seal ring and fill,
the pad list in package order, the monitor's views and the timing and drop
reports. These notes cover what the board and the tester need from it and
what the gate-level checks show.

Hand-off
--------

``make views`` writes the hand-off views into ``build/kauri_trn/views/``: the
GDS, a LEF abstract, Liberty at the slow, typical and fast corners (each
written in a session with that corner alone), the final netlist, SPEF per
corner and the constraints. ``build/kauri_trn/pad_order.txt`` is the pad list
in package order, written from the placed ring. The monitor's LEF abstract,
Liberty and behavioral model are in ``views/``; they follow the mixed-signal
team's figures (clock = clk / 8, 3.0 ns setup and 1.0 ns hold, outputs valid
6.0 ns after the clock, 3 mA from AVDD) and have no GDS of their own.

Board
-----

Every input sees a 0.5 ns board transition in the constraints (a sg13g2_buf_4
driver), and every output drives 5 pF. The pixel port is timed against the
forwarded pix_clk at its pin, the result port against the forwarded res_clk,
and SPI against the half cycle of spi_sclk, as the interface document gives.
The monitor's AVDD and AVSS pads carry its 1.2 V supply through their pad pin
and stay off the core grid. The first SPI transaction after ``rst_n`` rises must
wait until ``spi_cs_n`` has been high for the core clock to see it (three clk
cycles; the testbench waits 50 ns).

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
netlist. The chains of the placed netlist hold all 8,046 flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge heads
     - Clock changes
     - Shift cycles, in to out
   * - 0
     - 1,006
     - 4
     - 2
     - 1,005
   * - 1
     - 1,006
     - 5
     - 2
     - 1,005
   * - 2
     - 1,006
     - 5
     - 2
     - 1,005
   * - 3
     - 1,006
     - 5
     - 3
     - 1,005
   * - 4
     - 1,006
     - 4
     - 2
     - 1,005
   * - 5
     - 1,006
     - 5
     - 6
     - 1,005
   * - 6
     - 1,005
     - 5
     - 2
     - 1,004
   * - 7
     - 1,005
     - 5
     - 4
     - 1,004

Each chain begins with its falling-edge flops (the monitor controller,
``res_phase_q``, the pixel capture flops and ``miso_q``) and goes on with
rising-edge flops only. A falling head takes the bit on ``pix_data[k]`` in the
middle of the cycle in which it is applied, and the first rising flop takes it
from there at the next rising edge. A chain of N flops therefore shows a bit on
``res_data[k]`` N - 1 cycles after it was applied, not N. For example, a bit
applied to chain 0 in shift cycle 0 appears on ``res_data[0]`` in cycle 1,005.
The chain still holds N different bits, since no falling flop follows a rising
one, so a full load takes N cycles as usual. The pattern generator must be told
which flops are on the falling edge, or it will expect every response one cycle
late.

The chains change functional clock a few times and have no lockup latches. In
shift every one of those links is clocked by the rising edge of clk, but
through different branches (a test clock mux, a clock gate or none), so its
hold time depends on the skew between branches. The shift constraints must show
hold met on these links once the clock tree is built.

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
``res_clk`` toggling, ``ID`` as 0x4B54_LL01 and ``STATUS`` as 0.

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

On the placed netlist (after global placement, before the clock tree) every
chain passes, with the measured latency equal to the expected one in all
eight. Icarus Verilog runs the same bench on it to the same result.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Expected latency
     - Measured latency
     - Output bits compared
     - Result
   * - 0 to 5
     - 1,006
     - 1,005
     - 1,005
     - 1,070
     - pass
   * - 6, 7
     - 1,005
     - 1,004
     - 1,004
     - 1,071
     - pass

The self-test fails chain 3 alone, with every output bit right but flops 500
and 501 holding each other's bits, and chain 2 alone, with no latency found and
every output bit unknown.

The reset check passes on the RTL and on the placed netlist. Before ``rst_n``
falls every output but ``spi_miso`` is unknown (``spi_miso`` is held by the SPI
reset while ``spi_cs_n`` is high), and from 1 ns after it falls none is. ``ID``
reads 0x4B54_0C01. Without the ``res_valid`` reset the check fails with
``res_valid`` unknown 1 ns after ``rst_n`` falls.
