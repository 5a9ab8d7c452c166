# Kauri-TRN

Kauri-TRN is a terrain-relative navigation landmark matcher on a full IHP
SG13G2 chip, sold on its own into lander navigation computers. It takes
512 x 512 camera frames and a 128 x 128 map tile on a forwarded-clock pixel
port, finds the strongest Harris corner in each of 32 tiles, warps a 24 x 24
window of the map through the predicted-pose homography for each corner,
correlates the corner's 16 x 16 patch against it at 81 offsets with 12
multiply-accumulate lanes, and sends one 8-byte result a tile out of the result
port. The core runs at 120 MHz; the chip has twelve kit SRAMs, a black-box
temperature and supply monitor and a 60-pad ring.

![Final layout: pad ring, twelve SRAMs, the monitor at the south-east, the routed core](doc/layout.png)

**Status: not signed off.** The chip is placed, clock-treed, routed, filled and
streamed to GDS with its seal ring and fill. Release 1.1 is the current
layout: its whole sign-off from a clean checkout (run 014, commit 858678e)
ends SIGNOFF OPEN: 28 checks pass, design rules, LVS, timing in both modes at
three corners, equivalence, gate simulation, power and drop among them, and the
mutant bar is the one open item. Power at the workload is 102.6 mW, 24.6 mW of
it in the clock network, against 124.4 mW in release 1.0 (doc/release.rst).
Every one of the project's own checks passes on that layout: floorplan
(53.0%), clock tree (clk spread 0.451 ns on the sign-off's extracted wires,
after an ECO on the routed database), monitor zone, monitor supply, pad list,
supply feed points, scan shift and the four-state reset check. The release
run of the same layout ends SIGNOFF FAIL on that one item (29 passed).
Every miss stands in `signoff/pending` with its figure and cause. RTL freeze is
declared: from here an RTL change needs a reason from a report, a review or a
failing test (one was made, plan, RTL freeze); release 1.1 changed none.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 120 MHz (8.333 ns) | +0.262 ns func, +0.677 ns shift (25 MHz) | run 014, 858678e |
| Hold at fast and slow, both modes | 0 ns | +0.027 ns fast, +0.099 ns slow | run 014, 858678e |
| Latency, last pixel to last result | 17,000 core cycles | 14,564 | run 014 bench, 858678e |
| Throughput, lane cycles a landmark | 23,200 | 20,724 (1,727 cycles x 12 lanes) | run 014 bench, 858678e |
| Lanes | 12 to 24, nearest 32,000 cells | 12 | runs/001, d2e1369 |
| clk insertion from the pad, every active edge | 3.5 ns | 1.91 to 2.36 ns at the registers, 2.40 ns at the res_phase_clk sampler | run 014, `check_clock_tree` |
| clk spread of register arrivals | 0.5 ns | 0.451 ns on the sign-off's extracted wires (0.511 ns before the clock leaf ECO) | run 014, `check_clock_tree` |
| pix_clk insertion and spread | 3.5 ns, 0.5 ns | 1.12 to 1.27 ns, spread 0.15 ns; capture cluster 2.42 ns | run 014, `check_clock_tree` |
| Monitor interface and result port registers (divided clocks) | 3.5 ns | 2.85 ns and 3.45 ns | run 014, `check_clock_tree` |
| Static IR drop, core rails | 30 mV | 2.76 mV VDD, 2.87 mV VSS | run 014, 858678e |
| Static IR drop, monitor supply | 24 mV | 2.36 mV AVDD, 2.03 mV AVSS | run 014, `check_analog_supply` |
| Utilization | 53% | 53.0% (one point allowed) | run 014, `check_final_floorplan` |
| Outline | about 1.2 times as wide as tall, die goal 8.73 mm2 | core 2,455.2 x 2,044.98 um (1.20), die 3,166 x 2,756 um (8.73 mm2) | run 010, c894546 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | run 014, 858678e |
| Monitor keep-out and no core wire over it | 25 um | met (`check_monitor_zone`) | run 014, 858678e |
| Power at the workload | about 120 mW (estimate); release 1.1's goal 105 mW | 102.6 mW, 24.6 mW of it in the clock network (release 1.0: 124.4 and 46.4); 32.7 mW of it the analog pads' open padres pins | run 014, 858678e |
| Cells | about 32,000 (estimate) | 42,415 logic cells, flops and clock gates after synthesis | runs/001, 5794bce |
| Scan chains | 8, pix_data to res_data | 8 of 1,006 to 1,010 flops and 13 lockup latches, every one shifts | run 014, `scan_sim` |
| Coverage | 90% lines and branches | 99.8% lines, 98.7% branches | run 014, 858678e |
| Mutants | 26 of 30, 14 of 20 | **24 of 30** (missed; a 'tool:' row), 16 of 20 | run 014, 858678e |
| LVS | clean | 27 of 27 items | run 014, 858678e |
| DRC, main deck with density | clean | clean: no marker of the main deck or the density deck (851 pad markers inside the kit's pad cells, not counted) | run 014, 858678e |


## Closed and open

Closed since the first whole run (run 007):

- Clock trees rebuilt at their causes (plan, Clock trees; runs/008), then for
  power in release 1.1 (runs/014): the clk pad stands over the central
  channel, clock gates are copied down to six registers at their registers'
  centre and the tree builder clusters the copies as it clusters registers,
  leaves are `sg13g2_buf_4`, delay that every leaf under a tree net needs goes
  once ahead of that net, every leaf is balanced to the 98th percentile, and a
  few clock pins take their edge early on purpose for port budgets. An ECO on
  the routed database then corrects the early leaves from the sign-off's
  extracted arrivals, with a table read from this layout (52 leaves): clk
  registers spread by 0.451 ns, against 0.511 ns before it, and every
  insertion target is met, the monitor interface and the result port
  registers included. The clock network draws 24.6 mW at the workload, against
  46.4 mW in release 1.0.
- Fill: decaps fill the rows ahead of detailed routing (139,487 sg13g2_decap_8
  and 9,924 sg13g2_decap_4, about 5.1 nF), Activ and GatPoly are filled outside
  the cells, metal to the rule in every 800 um window, and the structure at the
  die origin outside the seal ring is gone: the design rule decks find nothing
  (runs/010).
- Outline at 53%: core 2,455.2 x 2,044.98 um, 53.0% on the final layout,
  inside the die goal; the floorplan check allows one point.
- Scan: a lockup latch on every link between two clock trees of one edge (13);
  `make scan_sim` shifts every chain and probes every flop and latch.
- Crossings: the soft reset OR is registered on clk ahead of its synchronizer.
- Pads: synthesis, layout and sign-off read the kit's pad libraries as
  installed. The analog pad alone is read through a view of the project's own
  (`signoff/sg13g2_IOPadAnalog.lib` and `.v`, a `[[macro]]` entry of the
  sign-off), with the kit's pins and figures but without the pad pin's
  function and pad-to-pad arc, which join the pin to itself (integration
  notes, Supplies). Its open `padres` pin keeps the kit's 15 pF, which puts
  32.7 mW of the power figure into four pins that join nothing.
- The sign-off's supply feed points are written from the layout and checked in
  CI; the pad list in package order is generated and checked (`doc/pads.rst`).
- DROP_COUNT and discard_count saturation is tested by a unit bench in CI.
- The run record `runs/signoff.csv` is written by run 014.
- Hand-off: `make views` on the release layout writes the views, timing
  summaries and the IR report (nothing over its limit); the integration notes
  quote that run, and
  `doc/release.rst` says what releases 1.0 and 1.1 are.

Open, each a row of `signoff/pending` where the sign-off judges it:

- Mutants: 24 of 30 caught over all modules against 26 (16 of 20 in control
  logic passes), a 'tool:' row. The check ends its proofs at 20 s and its
  set-aside analysis at 19 s of processor time whatever the patience (run 013,
  at patience 4 and 16), so four survivors stay undecided: two that only add
  SRAM reads while idle, which the check would set aside, and two that change
  no output from a start of zeros, which it would prove equivalent. The SRAM
  probes of `make bench` stand in for the first two, and `make ci` runs their
  two bad cases. The other two survivors are the bench's own: the pixel FIFO's
  full flag at fills that the specified rates never reach, and the abort
  marker one pix_clk later. With the four cleared the check would draw four
  more mutants, whose outcome is unknown.
- The release bars allow nothing open, so `signoff run signoff/kauri_trn.toml
  --release` cannot pass while the mutant bar is open (runs/012-release.rst,
  runs/014-clock-power.rst).
- The clock spread budget of 0.5 ns is the plan's own and was kept; no
  derivation from the timing paths was made (plan, Clock trees).
- The hand-off timing summaries read hold at fast -0.001 ns on one SRAM data
  pin on the views' own extraction, where the sign-off reads +0.028 ns
  (integration notes, Timing summaries).
- The cell count is well over the specification's estimate of about 32,000;
  `runs/001-lanes.rst` gives where the difference lies.
- The chip is one flat level, so flat timing across a hierarchy does not apply.

The tools that build the chip, their versions and which runs each step are in
`tools/README.rst`. The sign-off is the machine's `signoff` command, configured
in `signoff/`.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the chip's Verilog, one module per file; `kauri_trn` is the top |
| `tb/` | the self-checking chip testbench, the regfile unit bench, the scan shift and four-state benches |
| `model/` | the bit-accurate reference model and the test image generator |
| `tests/cases/` | test images and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts (OpenROAD commands) |
| `views/` | the monitor's LEF abstract, Liberty at three corners and behavioral model |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, clock tree, monitor zone and supply, pad list, supply feed points, scan shift), the hand-off reports and board-side pad figures, the power breakdown and the layout picture |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | the design plan, the interface, the pad list, the reviews, integration notes and release notes |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's run record `signoff.csv` |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`, default
`/opt/pdk`), the OpenROAD flow scripts' IHP platform (`$FLOW_HOME`), Verilator,
OpenROAD, KLayout, the team's four tools (see `tools/README.rst`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, the regfile unit bench and its bad case, the SRAM activity probes against two RTL copies that read a macro while idle, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout, the floorplan check, the supply feed points and the pad list against the layout, the four-state reset check and the scan shift through every chain, each check with its bad input |
| `make bench` | every testbench run in the simulator, with the SRAM activity probes; `make bench TEST=workload` one of them |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/kauri_trn/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and their balance, routing, the ECO and fill, the GDS with seal ring and fill |
| `make views` | the hand-off views into `build/kauri_trn/views/`: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per mode, pad list, timing summaries, clock tree and IR reports |
| `make signoff` | the whole sign-off from a clean checkout, then the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check_floorplan` | utilization, macro orientation and pin edges, keep-outs, pad sides, SRAM supply vias and scan chains |
| `make layout_checks` | clock insertion and spread, the monitor's keep-out and wires over it, the monitor supply's drop and current density, the final floorplan, the pad list and the supply feed points |
| `make scan_sim`, `make xcheck` | the scan shift through every chain, and the four-state run in which no control output is unknown after reset |
| `make pad_list`, `make power_sources` | rewrite `doc/pads.rst` and the sign-off's supply feed points from the layout |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
