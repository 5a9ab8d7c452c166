# Kauri-TRN

Kauri-TRN is a terrain-relative navigation landmark matcher on a full IHP
SG13G2 chip, sold on its own into lander navigation computers. It takes
512 x 512 camera frames and a 128 x 128 map tile on a forwarded-clock pixel
port, finds the strongest Harris corner in each of 32 tiles, warps a 24 x 24
window of the map through the predicted-pose homography for each corner,
correlates the corner's 16 x 16 patch against it at 81 offsets with 12
multiply-accumulate lanes, and sends one 8-byte result a tile out of the result
port. The core runs at 120 MHz, and a 133 MHz grade of the same die is sold
for parts that pass a functional test at 7.5 ns; the chip has twelve kit SRAMs,
a black-box temperature and supply monitor and a 60-pad ring.

![Final layout: pad ring, twelve SRAMs, the monitor at the south-east, the routed core](doc/layout.png)

**Status: not signed off, the mutant bar alone open at 120 MHz.** Release 1.6
is release 1.5's RTL laid out again. Its pads are timed with the pad libraries
at the core's own supply, each cell with one Liberty view at each corner; the
analog pads' strap landings keep their cuts clear of the pad cells' own Via2
arrays; and the irq register takes its clock from the clock pad's own net, since
the irq pad is slower at 1.08 V. `make signoff` from a clean checkout rebuilds
it and signs off both grades (run 029, clean clone of 46fa1d0).

## Targets

| Target | Specification | 120 MHz grade | 133 MHz grade | Run |
|---|---|---|---|---|
| Core clock, setup, worst of all corners | 8.333 ns; the grade's 7.5 ns | +0.438 ns | +0.023 ns (irq port) | run 029 |
| Hold at fast and slow, both modes | 0 ns | +0.004 ns | +0.004 ns | run 029 |
| Latency, last pixel to last result | 17,000 cycles | 14,564 | 14,561 | run 029 |
| Throughput, lane cycles a landmark | 23,200 | 20,724 | 20,724 | run 029 |
| Power at the workload | 105 mW at 120 MHz | 103.44 mW | 107.41 mW | run 029 |
| clk insertion, spread | 3.5 ns; spread 1.0 ns (plan, Power plan) | 1.664 to 2.516 ns, 0.853 ns; result port registers 3.495 ns | the same layout | run 029 |
| pix_clk insertion | 3.5 ns | registers 1.169 to 1.389 ns, capture cluster 2.177 ns | the same layout | run 029 |
| Static IR drop | 30 mV core, 24 mV monitor | VDD 2.77, VSS 2.79 mV, pad straps included; AVDD 2.36, AVSS 2.03 mV | the same | run 029 |
| Utilization | 53% | 53.0% | the same | run 029 |
| DRC with density and the kit's extra rules | clean | clean; the kit's decks on the analog pads' window, no V2 marker | main deck clean | run 029 |
| LVS | clean | 27 of 27 | the same | run 029 |
| Spare cells | about 40 groups of about 20 | 47 groups, 1,128 cells, 15,350 um2 | the same | runs 020, 029 |
| Scan chains | 8, full scan | 1,029 to 1,030 flops each, 16 lockup latches, all shift | the same | run 029 |
| Mutants | 26 of 30, 14 of 20 | **25 of 30** ('tool:' row), 16 of 20 | stops on the monitor test | run 029 |
| Bench, gate simulation, coverage | every test | pass; 99.75% lines; directed tests pass | the monitor test fails at 7.5 ns (`tb/pending`); directed tests pass | run 029 |

## Closed and open

Closed in release 1.6: each pad cell and the analog pad now have one Liberty
view at each corner, the one at the core's own supply, in synthesis, layout and
sign-off (`make check_liberty_once`, `make check_liberty_signoff`); and the
analog pads' landing cuts keep V2.b and V2.b1 to the pad cells' own Via2.
The sign-off's DRC keeps the metal of the kit's pads and SRAMs near the layout
but not their cuts, so it cannot see a cut of the layout too near a cut inside
a kit cell. In its place the kit's main and extra decks were run on a window of
the four analog pads, where the layout's cuts land on a kit cell, and the main
deck on the whole GDS (run 029). They find no V2 marker now; the whole-GDS run
finds only markers inside the kit's own cells (Pad.fR, which the sign-off
notes, and the 1P SRAMs' off-grid pin shapes). The extra rules were not run on
the whole GDS of this layout, and no check of this kind runs in `make signoff`.

Open, each a row of `tb/pending`: the mutant bar (a 'tool:' row, as since
release 1.0; 25 of 30 against 26); at 133 MHz the locked bench's monitor test
on continuous conversions, with the runs that stop on it. The release runs
(`make signoff SIGNOFF_FLAGS=--release`, which leaves the extra rules out over
10,000 cells) failed on these rows alone on release 1.5, with 29 checks passed
at 120 MHz and 26 at 133 MHz (run 027); they were not run on release 1.6.
Hold reads +0.004 ns at both grades (run 029) beyond the specification's
0.05 ns hold uncertainty, which the sign-off's figure includes; the path is in
shift at fast, from an SPI request register into a pose shadow register, since
the SPI registers take clk there through the SPI clock mux's test input, which
hangs early for spi_miso's budget. Setup at 7.5 ns has +0.023 ns, at the irq
port: its pad takes 3.57 ns into 5 pF at slow, and its register already takes
its clock ahead of the tree.

Weak points of the directed tests: `spi_after_reset` cannot fail on the
release 1.4 RTL at 7.5 ns, since there the arming came at most 15 ns after a
chip select could be seen low and the port's shortest lead is 15 ns (it fails
at 8.333 ns); the four frames of `frame_at_reset` that rise just after the
release pass on both RTLs and only guard the repair; `matcher_reset_fill`
judges idle by the register file's `matcher_idle` inside the chip, since
STATUS cannot be read to the cycle. `bench-poppy`, the simulator's four-state
runs of the chip and directed tests, is not part of `make ci`.

The release 1.3 ECO's scripts, patches and sign-off configurations stand in
`eco/`, outside the build and CI; they run at commit 89966f2, where the make
rules that apply them stand.

Releases are described in `doc/release.rst`. The tools, their versions and
which runs each step are in `tools/README.rst`. The sign-off is the machine's
`signoff` command, configured in `signoff/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the chip's Verilog, one module per file; `kauri_trn` is the top |
| `tb/` | the self-checking chip testbench, the directed testbench of resets, SPI after reset, threshold writes and the matcher reset during a window fill, the regfile unit bench, the scan shift and four-state benches as release 1.2 froze them, and the list of open items (`tb/pending`) |
| `model/` | the bit-accurate reference model and the test image generator |
| `tests/cases/` | test images and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | floorplan, pad ring, power grid, scan, spare cells, placement, clock tree, routing, final-stage ECO, fill and view scripts (OpenROAD commands) |
| `views/` | the monitor's LEF abstract, Liberty at three corners and behavioral model |
| `signoff/` | the sign-off configurations of each speed grade (`kauri_trn`, `kauri_trn_133`), their shared part (`kauri_trn_base`), and the specification's locked limits |
| `scripts/` | the project's own checks (floorplan, clock tree, monitor zone and supply, pad list, supply feed points, one Liberty view of each cell, scan shift), the line buffer SRAMs' clock-pin power, the hand-off reports and board-side pad figures, the power breakdown and the layout picture |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | the design plan, the interface, the pad list, the reviews, integration notes and release notes |
| `eco/` | the release 1.3 ECO's scripts, patches and sign-off configurations, outside the build and CI (they run at commit 89966f2) |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's run record `signoff.csv` |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`, default
`/opt/pdk`), the OpenROAD flow scripts' IHP platform (`$FLOW_HOME`), Verilator,
OpenROAD, KLayout, the team's four tools (see `tools/README.rst`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, design and bench again at the 133 MHz grade's clock, the directed tests at both grades' clocks and three RTL copies that they must reject (two surviving mutants and threshold copies that follow the host's values), the regfile unit bench and its bad case, the SRAM activity probes against two RTL copies that read a macro while idle, synthesis, floorplan and placement with the spare cells, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout at both grades, the floorplan check, the supply feed points and the pad list against the layout, one Liberty view of each cell at each corner of the layout and the early sign-off, the four-state reset check and the scan shift through every chain, each check with its bad input |
| `make bench` | every testbench run in the simulator, with the SRAM activity probes, then the directed tests; `make bench TEST=workload` one of the chip tests and the directed tests |
| `make directed_bench` | the directed tests alone: a frame under way at the release of `rst_n`, the first SPI transaction after reset, threshold writes during a frame, and the matcher reset during a window fill with no SRAM access once the matcher is idle; `DIRECTED_TEST=spi_after_reset` one of them |
| `make directed_selftest` | the directed testbench on RTL copies with the unreset `fv_last` of the pixel receiver, the warp write counter that ignores the matcher reset and threshold copies that follow the host's values every cycle, which `frame_at_reset`, `matcher_reset_fill` and `threshold_write` must fail |
| `make bench-poppy` | the chip tests and the directed tests in the simulator's four-state mode |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/kauri_trn/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and their balance, routing, the final-stage ECO and fill cells, the GDS with seal ring and fill |
| `make views` | the hand-off views into `build/kauri_trn/views/`: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per grade and mode, pad list, timing summaries per grade, mode and corner, clock tree and IR reports |
| `make signoff` | from a clean checkout: the layout, the whole sign-off of each grade, one after the other (the 120 MHz one with the kit's extra rules), then the project's own checks with their bad cases, one Liberty view of each cell in every timing session of both runs, and the SRAM power figures of the configurations; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `signoff run CONFIG --release` leaves the extra rules out on a design over 10,000 cells |
| `make sram_power_check` | the line buffer SRAMs' clock-pin power that each configuration adds, against its sign-off run's activity |
| `make check_floorplan` | utilization, macro orientation and pin edges, keep-outs, pad sides, SRAM supply vias and scan chains |
| `make layout_checks` | clock insertion and spread, the monitor's keep-out and wires over it, the monitor supply's drop and current density, the final floorplan, the pad list and the supply feed points |
| `make scan_sim`, `make xcheck` | the scan shift through every chain, and the four-state run in which no control output is unknown after reset |
| `make pad_list`, `make power_sources` | rewrite `doc/pads.rst` and the sign-off's supply feed points from the layout |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
