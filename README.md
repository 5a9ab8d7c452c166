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
streamed to GDS with its seal ring and fill. Release 1.3 is the current layout:
single monitor conversions (`CONTROL.monitor_single`, ID version 0x02) added as a
functional ECO on the routed database of release 1.2, which stays frozen and
rebuilds byte for byte from its commit (runs/017). Seven cells are added, 20
nets routed again, and no frozen cell moves (runs/018). `make signoff` from a
clean checkout rebuilds the frozen database, runs the ECO and signs off both
grades on the ECO layout (run 019). The 120 MHz grade
(`signoff/kauri_trn_eco.toml`) ends SIGNOFF OPEN with 27 checks passed; the 133 MHz grade
(`signoff/kauri_trn_133_eco.toml`) ends SIGNOFF OPEN with 26 checks passed. Timing, equivalence with the
patched RTL, the RTL check, LVS, the main design rules with density, drop and
the frozen check pass at both grades. Open at 120 MHz are the mutant bar (a
'tool:' row, as since release 1.0), two of the kit's extra design rules that the
frozen fill and pad ring break (run once, on this layout, as a chip for
production needs), and the 105 mW power goal: counting the line buffer SRAMs'
accesses, which the power analysis weighs too low, the chip draws 110.47 mW at
the 120 MHz workload, about as much as release 1.2 drew. At 133 MHz the locked
bench's monitor test still fails on continuous conversions, with the runs that
stop on it. Every one of the project's own checks passes on the ECO layout.
Every miss stands in `tb/pending` with its figure and cause. RTL freeze holds:
the release 1.3 change is a patch in `eco/` applied to a copy (plan, Release
1.3: single monitor conversions).

## Targets

Each figure is from the whole sign-off of the release 1.3 ECO layout (run 019:
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 89966f2, recorded in
736336b) unless the
row names another run.

| Target | Specification | 120 MHz grade | 133 MHz grade | Run |
|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 8.333 ns; the grade's 7.5 ns | +0.704 ns func, +0.670 ns shift (25 MHz); worst of all corners +0.622 ns | +0.032 ns func, +0.670 ns shift | run 019 |
| Hold at fast and slow, both modes | 0 ns | +0.009 ns fast, +0.046 ns slow | +0.009 ns fast, +0.046 ns slow | run 019 |
| Latency, last pixel to last result | 17,000 core cycles | 14,564 | 14,561 | run 019 bench |
| Throughput, lane cycles a landmark | 23,200 | 20,724 (1,727 cycles x 12 lanes) | 20,724 | run 019 bench |
| Lanes | 12 to 24, nearest 32,000 cells | 12 | 12 | runs/001, d2e1369 |
| clk insertion from the pad, every active edge | 3.5 ns | 1.98 to 2.43 ns at the registers, 3.39 ns at the result port registers, 3.00 ns at the monitor interface | the same layout | run 019, `check_clock_tree` |
| clk spread of register arrivals | 0.5 ns | 0.451 ns | the same | run 019, `check_clock_tree` |
| SRAM clock lead per macro | 0.2 to 1.2 ns (plan) | 0.282 to 0.646 ns | the same | run 019, `check_clock_tree` |
| pix_clk insertion and spread | 3.5 ns, 0.5 ns | 1.52 to 1.91 ns, spread 0.39 ns; capture cluster 2.63 ns | the same | run 019, `check_clock_tree` |
| Static IR drop, core rails | 30 mV | 5.13 mV VDD, 3.19 mV VSS | 5.59 mV VDD, 3.38 mV VSS | run 019 |
| Static IR drop, monitor supply | 24 mV | 2.36 mV AVDD, 2.03 mV AVSS | the same | run 019, `check_analog_supply` |
| Utilization | 53% | 53.0% (one point allowed) | the same | run 019, `check_final_floorplan` |
| Outline | about 1.2 times as wide as tall, die goal 8.73 mm2 | core 2,455.2 x 2,044.98 um (1.20), die 3,166 x 2,756 um (8.73 mm2) | the same | run 010, c894546 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | the same | run 019 |
| Monitor keep-out and no core wire over it | 25 um | met (`check_monitor_zone`) | the same | run 019 |
| Power at the workload | 105 mW at 120 MHz (the chip's budget) | **110.47 mW** (missed; release 1.2's 104.25 mW left out 6.2 mW of line buffer accesses), 26.1 mW of it in the clock network; 32.7 mW of it the analog pads' open padres pins | 115.19 mW | run 019 |
| ECO | the frozen layout kept; cells added and nets routed again as planned | 7 cells added, 0 moved or removed, 20 nets routed again; frozen ports, pins, pin order, outline, placement and clock tree (the new sink its one exception) | the same layout | run 019, `frozen`, `goals` |
| Cells | about 32,000 (estimate) | 43,016 logic cells, flops and clock gates after synthesis of the patched RTL | the same | run 019 |
| Scan chains | 8, pix_data to res_data, full scan | 8, of 1,007 to 1,011 cells each with the 14 lockup latches (chain 2 1,008 flops with the ECO's register), every one shifts | the same | run 019, `scan_sim` |
| Coverage | 90% lines and branches | 99.75% lines, 98.69% branches | open: stops on the bench's monitor test at 7.5 ns (`tb/pending`) | run 019 |
| Mutants | 26 of 30, 14 of 20 | **24 of 30** (missed; a 'tool:' row), 16 of 20 | open: stops on the bench's monitor test at 7.5 ns | run 019 |
| Bench and gate simulation | every test | pass, the single-conversion run among them | the monitor test fails at 7.5 ns on the bench's own timing (`tb/pending`); the rest pass, single conversions among them | run 019 |
| LVS | clean | 27 of 27 items | the same | run 019 |
| DRC, main deck with density | clean | clean | the same | run 019 |
| DRC, the kit's extra rules | clean, for a chip handed off for production | **GFil.j 92,676, Slt.c.TM2 23** (listed; frozen fill and pad ring) | run once, at 120 MHz | run 019 |

## Closed and open

Closed in release 1.3 (runs/017 to runs/019):

- Single monitor conversions, so that a host can take the monitor by interrupt
  (interface, Single conversions; integration notes, Monitor readings), as an
  ECO on the frozen release 1.2 database. The RTL change and the bench's
  seventh run are patches in `eco/`; `signoff/kauri_trn_eco.toml` and
  `signoff/kauri_trn_133_eco.toml` judge the ECO layout, each with a `[frozen]`
  table against the frozen DEF and the ECO's own targets (cells added 7, moved
  0, removed 0, nets routed again 20).
- The ECO routes only the nets whose pins change; a frozen net that only gains
  a pin keeps its wire, and each new cell stands where no Metal1 or Metal2 wire
  lies over it, so the router moves no neighbour (runs/018).
- The new register is a scan flop in chain 2 (full scan), and the scan shift
  check passes all eight chains, with 14 lockup latches (an earlier count of 13
  here was wrong: the check reads 2, 1, 0, 1, 3, 4, 1 and 2 on chains 0 to 7).
- The SRAM power figure: the power analysis weighs each Liberty condition on
  an SRAM clock pin by the product of its pins' duties, and the line buffer
  ties MEN to WEN and to REN, so an access of duty d counted d * d. That is why
  the SRAMs read 0.9 mW less at 133 MHz than at 120 MHz in release 1.2. The ECO
  configurations add the difference back per macro (`power.macro_mw`, from
  `scripts/sram_clock_power.py`, checked by `make sram_power_check`).

Open, each a row of `tb/pending`:

- Power at the 120 MHz workload: 110.47 mW against the 105 mW goal, which the
  sign-off now judges. The goal was never met: release 1.2's 104.25 mW left out
  about 6.2 mW of line buffer accesses. A design change for it needs a new
  base.
- The kit's extra design rules, run once on the ECO layout: GFil.j (92,676
  places where a GatPoly fill bar of the project's fill ends on or just inside
  an Activ fill square) and Slt.c.TM2 (23 TopMetal2 connections of 60 um
  between the pads and the core ring, which need slits above 30 um). Both come
  from the frozen fill and pad ring; the main deck and the density rules pass.
- Mutants: 24 of 30 against 26 (16 of 20 in control logic passes), a 'tool:'
  row. signoff 1.6d still ends the check's proofs at 20 s and its set-aside
  analysis at 19 s of processor time, tried again on the patched RTL. The six
  survivors of the full draw are release 1.2's; the control draw changed with
  the patched register file, and its one new survivor (fv_last never reset)
  changes no output.
- At the 133 MHz grade the locked bench's monitor test fails on continuous
  conversions, which keep their 840 ns spacing; the gate simulations, coverage
  and mutant runs of that grade stop on it. The run of single conversions
  passes at both grades.
- The release bars allow nothing open: `signoff run ... --release` ends
  SIGNOFF FAIL on these items alone, with 28 checks passed at 120 MHz and 27 at
  133 MHz, the record among them (runs/019). It leaves out the kit's extra
  rules, so at 120 MHz their two rows have nothing under them there.
- The clock spread budget of 0.5 ns is the plan's own and was kept; no
  derivation from the timing paths was made (plan, Clock trees).
- The cell count is well over the specification's estimate of about 32,000;
  `runs/001-lanes.rst` gives where the difference lies.
- The chip is one flat level, so flat timing across a hierarchy does not apply.

Releases 1.0 to 1.2 are described, with their commits, in `doc/release.rst`.
The tools that build the chip, their versions and which runs each step are in
`tools/README.rst`. The sign-off is the machine's `signoff` command, configured
in `signoff/`.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the chip's Verilog, one module per file; `kauri_trn` is the top |
| `tb/` | the self-checking chip testbench, the regfile unit bench, the scan shift and four-state benches as release 1.2 froze them, and the list of open items (`tb/pending`) |
| `eco/` | release 1.3: the RTL change and the bench's new run as patches, the ECO stage on the frozen database, the design descriptions of the patched copies, and the script that gives the change's places and slacks on the frozen layout |
| `model/` | the bit-accurate reference model and the test image generator |
| `tests/cases/` | test images and expected results written by `model/gen_cases.py`, and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts (OpenROAD commands) |
| `views/` | the monitor's LEF abstract, Liberty at three corners and behavioral model |
| `signoff/` | the sign-off configurations of each speed grade, for release 1.2's layout (`kauri_trn`, `kauri_trn_133`) and the ECO layout (`kauri_trn_eco`, `kauri_trn_133_eco`), their shared part (`kauri_trn_base`, and `kauri_trn_common` with a release's deck settings), and the specification's locked limits |
| `scripts/` | the project's own checks (floorplan, clock tree, monitor zone and supply, pad list, supply feed points, scan shift), the line buffer SRAMs' clock-pin power, the hand-off reports and board-side pad figures, the power breakdown and the layout picture |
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
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, design and bench again at the 133 MHz grade's clock, design and bench of the patched copies at both grades, the regfile unit bench and its bad case, the SRAM activity probes against two RTL copies that read a macro while idle, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout at both grades, the floorplan check, the supply feed points and the pad list against the layout, the four-state reset check and the scan shift through every chain, each check with its bad input |
| `make bench` | every testbench run in the simulator, with the SRAM activity probes; `make bench TEST=workload` one of them |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/kauri_trn/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and their balance, routing, the ECO and fill, the GDS with seal ring and fill |
| `make views` | the hand-off views into `build/kauri_trn/views/`: GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC per grade and mode, pad list, timing summaries per grade, mode and corner, clock tree and IR reports |
| `make eco-src`, `make eco-bench` | the patches of `eco/` applied to copies of `rtl/` and `tb/` in `build/eco/src/`, and the bench on them (`TEST=monitor_single`, `SIM_PERIOD=7.5`) |
| `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | synthesis of the patched RTL, the ECO on the frozen final database into `build/kauri_trn_eco/`, its GDS with seal ring and fill, and its hand-off views |
| `make signoff` | from a clean checkout: the frozen database, the ECO, the whole sign-off of each grade on the ECO layout, one after the other, then the project's own checks on it (`eco-layout-checks`) and the SRAM power figures of the configurations; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make signoff-frozen` signs off release 1.2's layout |
| `make sram_power_check` | the line buffer SRAMs' clock-pin power that each ECO configuration adds, against its sign-off run's activity |
| `make check_floorplan` | utilization, macro orientation and pin edges, keep-outs, pad sides, SRAM supply vias and scan chains |
| `make layout_checks` | clock insertion and spread, the monitor's keep-out and wires over it, the monitor supply's drop and current density, the final floorplan, the pad list and the supply feed points |
| `make scan_sim`, `make xcheck` | the scan shift through every chain, and the four-state run in which no control output is unknown after reset |
| `make pad_list`, `make power_sources` | rewrite `doc/pads.rst` and the sign-off's supply feed points from the layout |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
