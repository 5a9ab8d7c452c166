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

**Status: not signed off.** The chip is placed, clock-treed, routed, filled and
streamed to GDS with its seal ring and fill. Release 1.2 is the current layout,
built from commit 1340277 and closed at 7.5 ns; the sign-off judges both grades on
it from a clean checkout (run 016). The 120 MHz grade
(`signoff/kauri_trn.toml`) ends SIGNOFF OPEN: 28 checks pass, design rules,
LVS, timing in both modes at three corners, equivalence, gate simulation,
power and drop among them, and the mutant bar is the one open item, as in
release 1.1. The 133 MHz grade (`signoff/kauri_trn_133.toml`) ends
SIGNOFF OPEN with 25 checks passed: timing, design rules, LVS, equivalence,
power and drop pass as at 120 MHz, and what is open is the locked bench's
monitor test, which fails at 7.5 ns on its own timing, with the gate
simulations, coverage and mutant runs that stop on it. The release runs
(`--release`) end SIGNOFF FAIL on those items alone: 26 checks pass at 133 MHz
and 29 at 120 MHz, the record of each grade among them. Power at the workload is 104.25 mW at 120 MHz (goal 105) and
107.92 mW at 133 MHz. Every one of the project's own checks passes on that
layout: floorplan (53.0%), clock tree (clk spread 0.451 ns on the sign-off's
extracted wires, every SRAM clock lead within 0.2 to 1.2 ns), monitor zone,
monitor supply, pad list, supply feed points, scan shift and the four-state
reset check. Every miss stands in `tb/pending` with its figure and cause. RTL
freeze is declared: from here an RTL change needs a reason from a report, a
review or a failing test (two were made, plan, RTL freeze; release 1.2 made the
second, the normalizer's operand select register, for 7.5 ns).

## Targets

Each figure is from the whole sign-off of release 1.2 (run 016: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone; the 120 MHz grade from a3ec39d, the
133 MHz grade from 1d80adf, both building the layout of 1340277) unless the
row names another run.

| Target | Specification | 120 MHz grade | 133 MHz grade | Run |
|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 8.333 ns; the grade's 7.5 ns | +0.704 ns func, +0.670 ns shift (25 MHz) | +0.032 ns func, +0.670 ns shift | run 016 |
| Hold at fast and slow, both modes | 0 ns | +0.009 ns fast, +0.046 ns slow | +0.009 ns fast, +0.046 ns slow | run 016 |
| Latency, last pixel to last result | 17,000 core cycles | 14,564 | 14,561 | run 016 bench |
| Throughput, lane cycles a landmark | 23,200 | 20,724 (1,727 cycles x 12 lanes) | 20,724 | run 016 bench |
| Lanes | 12 to 24, nearest 32,000 cells | 12 | 12 | runs/001, d2e1369 |
| clk insertion from the pad, every active edge | 3.5 ns | 1.98 to 2.43 ns at the registers, 3.39 ns at the result port registers, 3.00 ns at the monitor interface | the same layout | run 016, `check_clock_tree` |
| clk spread of register arrivals | 0.5 ns | 0.451 ns (0.545 ns before the clock leaf ECO) | the same | run 016, `check_clock_tree` |
| SRAM clock lead per macro | 0.2 to 1.2 ns (plan) | 0.282 to 0.646 ns | the same | run 016, `check_clock_tree` |
| pix_clk insertion and spread | 3.5 ns, 0.5 ns | 1.52 to 1.91 ns, spread 0.39 ns; capture cluster 2.63 ns | the same | run 016, `check_clock_tree` |
| Static IR drop, core rails | 30 mV | 4.93 mV VDD, 2.91 mV VSS | 5.36 mV VDD, 3.07 mV VSS | run 016 |
| Static IR drop, monitor supply | 24 mV | 2.36 mV AVDD, 2.03 mV AVSS | the same | run 016, `check_analog_supply` |
| Utilization | 53% | 53.0% (one point allowed) | the same | run 016, `check_final_floorplan` |
| Outline | about 1.2 times as wide as tall, die goal 8.73 mm2 | core 2,455.2 x 2,044.98 um (1.20), die 3,166 x 2,756 um (8.73 mm2) | the same | run 010, c894546 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | the same | run 016 |
| Monitor keep-out and no core wire over it | 25 um | met (`check_monitor_zone`) | the same | run 016 |
| Power at the workload | 105 mW at 120 MHz (release goal) | 104.25 mW, 26.1 mW of it in the clock network; 32.7 mW of it the analog pads' open padres pins | 107.92 mW | run 016 |
| Cells | about 32,000 (estimate) | 42,959 logic cells, flops and clock gates after synthesis | the same | run 016, 1340277 |
| Scan chains | 8, pix_data to res_data | 8, of 1,007 to 1,011 cells each with the 13 lockup latches, every one shifts | the same | run 016, `scan_sim` |
| Coverage | 90% lines and branches | 99.75% lines, 98.69% branches | open: stops on the bench's monitor test at 7.5 ns (`tb/pending`) | run 016 |
| Mutants | 26 of 30, 14 of 20 | **24 of 30** (missed; a 'tool:' row), 16 of 20 | open: stops on the bench's monitor test at 7.5 ns | run 016 |
| Bench and gate simulation | every test | pass | the monitor test fails at 7.5 ns on the bench's own timing (`tb/pending`); the rest pass | run 016 |
| LVS | clean | 27 of 27 items | the same | run 016 |
| DRC, main deck with density | clean | clean | the same | run 016 |


## Closed and open

Closed in release 1.2 (runs/015, runs/016):

- The 133 MHz grade: one layout closed at 7.5 ns and signed off at both grades,
  each with its own configuration, record, constraints and hand-off summaries.
  The core period is set once per grade (`CLK_PERIOD`), and every figure
  derived from it follows it; the pixel FIFO's Gray pointers are bounded at
  7.0 ns, under the 7.5 ns period of the read pointer's clock.
- SRAM reads: each macro's clock leads its own read registers by 0.2 to 1.2 ns
  (plan, Timing budgets at the slow corner), measured by the clock tree check;
  the read registers sit at the macro pins with no cell between.
- The normalizer's operand select is a register (plan, RTL freeze); synthesis
  at 7.5 ns built the faster adders that the correlator and harris needed.
- The hand-off views extract as the sign-off does: their summaries miss
  nothing at either grade (integration notes, Hand-off).
- Release commits are named by hash in `doc/release.rst`; run records name the
  worst paths of each mode and corner (`scripts/worst_paths.py`).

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
- The run record `runs/signoff.csv` is written by run 016, with rows for each grade.
- Hand-off: `make views` on the release layout writes the views, timing
  summaries and the IR report (nothing over its limit); the integration notes
  quote that run, and
  `doc/release.rst` says what releases 1.0 and 1.1 are.

Open, each a row of `tb/pending` where the sign-off judges it:

- Mutants: 24 of 30 caught over all modules against 26 (16 of 20 in control
  logic passes), a 'tool:' row. The check ends its proofs at 20 s and its
  set-aside analysis at 19 s of processor time whatever the patience (run 013,
  at patience 4 and 16; the same limits in run 016), so four survivors stay
  undecided: two that only add SRAM reads while idle, which the check would set
  aside, and two that change no output from a start of zeros, which it would
  prove equivalent. The SRAM probes of `make bench` stand in for the first two,
  and `make ci` runs their two bad cases. The other two survivors are the
  bench's own: the pixel FIFO's full flag at fills that the specified rates
  never reach, and the abort marker one pix_clk later. With the four cleared the
  check would draw four more mutants, whose outcome is unknown. The normalizer's
  new register added no survivor.
- At the 133 MHz grade the locked bench's monitor test fails: a conversion ends
  every 840 ns at 7.5 ns, and the next one ends between the bench's clearing
  write and its look at irq. The release 1.1 RTL fails it the same way at
  7.5 ns, and it passes at 8.333 ns. The bench is locked, so the test stays and
  is listed, with the gate simulations of the same test and the coverage and
  mutant runs of that grade, which stop on it.
- The release bars allow nothing open, so `signoff run ... --release` cannot
  pass at either grade while these are open (runs/016).
- The clock spread budget of 0.5 ns is the plan's own and was kept; no
  derivation from the timing paths was made (plan, Clock trees).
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
| `tb/` | the self-checking chip testbench, the regfile unit bench, the scan shift and four-state benches, and the list of open items (`tb/pending`) |
| `model/` | the bit-accurate reference model and the test image generator |
| `tests/cases/` | test images and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts (OpenROAD commands) |
| `views/` | the monitor's LEF abstract, Liberty at three corners and behavioral model |
| `signoff/` | the sign-off configuration of each speed grade, their shared part, and the specification's locked limits |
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
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, design and bench again at the 133 MHz grade's clock, the regfile unit bench and its bad case, the SRAM activity probes against two RTL copies that read a macro while idle, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout at both grades, the floorplan check, the supply feed points and the pad list against the layout, the four-state reset check and the scan shift through every chain, each check with its bad input |
| `make bench` | every testbench run in the simulator, with the SRAM activity probes; `make bench TEST=workload` one of them |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/kauri_trn/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and their balance, routing, the ECO and fill, the GDS with seal ring and fill |
| `make views` | the hand-off views into `build/kauri_trn/views/`: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per grade and mode, pad list, timing summaries per grade, mode and corner, clock tree and IR reports |
| `make signoff` | the whole sign-off of each grade from a clean checkout, one after the other, then the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check_floorplan` | utilization, macro orientation and pin edges, keep-outs, pad sides, SRAM supply vias and scan chains |
| `make layout_checks` | clock insertion and spread, the monitor's keep-out and wires over it, the monitor supply's drop and current density, the final floorplan, the pad list and the supply feed points |
| `make scan_sim`, `make xcheck` | the scan shift through every chain, and the four-state run in which no control output is unknown after reset |
| `make pad_list`, `make power_sources` | rewrite `doc/pads.rst` and the sign-off's supply feed points from the layout |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
