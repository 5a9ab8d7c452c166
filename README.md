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
streamed to GDS with its seal ring and metal fill. The whole sign-off from a
clean checkout (run 007) passes 26 checks, LVS, gate simulation, timing in both
modes at three corners and static drop among them, and ends SIGNOFF FAIL on
the design rules (fill density and one seal ring marker), the missing run
record and one crossing entry since added; the mutant bar is open. The clk
tree's falling-edge insertion misses the specification's 3.5 ns. Every miss
stands in `signoff/pending` with its figure, and the list below gives each. RTL freeze is declared: from here an RTL
change needs a reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 120 MHz (8.333 ns) | +0.137 ns func, +0.329 ns shift (25 MHz) | runs/006, c74714d |
| Hold at fast and slow | 0 ns | +0.037 ns fast, +0.20 ns slow, both modes | runs/006, c74714d |
| Latency, last pixel to last result | 17,000 core cycles | 14,564 | testbench workload, d1f9da9 |
| Throughput, lane cycles a landmark | 23,200 | 20,724 (1,727 cycles x 12 lanes) | testbench workload, d1f9da9 |
| Lanes | 12 to 24, nearest 32,000 cells | 12 | runs/001, d2e1369 |
| clk insertion from the pad | 3.5 ns | 3.48 ns rising, **4.15 ns falling** (missed) | runs/006, c74714d |
| pix_clk insertion from the pad | 3.5 ns | 1.86 ns rising, 2.74 ns falling (capture flops) | runs/006, c74714d |
| Static IR drop, core rails | 30 mV | 2.6 mV | runs/006, c74714d |
| Static IR drop, monitor supply | 24 mV | 2.4 mV AVDD, 2.0 mV AVSS | runs/006, c74714d |
| Utilization | 53% | 54.5% | runs/006, c74714d |
| Aspect | about 1.2 | 1.20 (core 2,420 x 2,019 um, die 3,131 x 2,729 um) | runs/003, c74714d |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | runs/006, c74714d |
| Monitor keep-out and no core wire over it | 25 um | met (`check_monitor_zone`) | runs/006, c74714d |
| Power at the workload | about 120 mW (estimate) | 98.6 mW | runs/006, c74714d |
| Cells | about 32,000 (estimate) | 42,295 logic cells, flops and clock gates | runs/001, d2e1369 |
| Scan chains | 8, pix_data to res_data | 8 of 1,005 to 1,006 flops, every one shifts | `make scan_sim`, 941013e |
| Coverage | 90% lines and branches | passed | sign-off coverage, d1f9da9 |
| Mutants | 26 of 30, 14 of 20 | **23 of 30**, 15 of 20 (missed) | sign-off mutants, d1f9da9 |
| LVS | clean | 27 of 27 items | runs/007, a5de6c8 |
| DRC, main deck with density | clean | **fill density (Activ, GatPoly, Metal1 to Metal5 windows) and one seal ring marker** | runs/007, a5de6c8 |

The sign-off's whole run from a clean checkout (`make signoff`) is recorded in
`runs/007-signoff.rst` with its verdict and failing items.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the chip's Verilog, one module per file; `kauri_trn` is the top |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-accurate reference model and the test image generator |
| `tests/cases/` | test images and expected results written by `model/gen_cases.py`, and the floorplan check's failing case |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | floorplan, pad ring, power grid, scan, placement scripts (OpenROAD commands) |
| `views/` | the monitor's LEF abstract, Liberty at three corners and behavioral model |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks (floorplan and scan targets) and the layout picture |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | the design plan, the interface, the plan review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`, default
`/opt/pdk`), the OpenROAD flow scripts' IHP platform (`$FLOW_HOME`), Verilator,
OpenROAD, KLayout, the team's four tools (see `tools/README.rst`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, mutant and coverage checks, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the floorplan check |
| `make bench` | every testbench run in the simulator, `make bench TEST=workload` one of them |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/kauri_trn/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `make route`, `make final`, `make gds` | clock trees, routing, the ECO and fill, the GDS with seal ring and metal fill |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off from a clean checkout, then the project's own checks |
| `make check_floorplan` | utilization, macro orientation and pin edges, keep-outs, pad order, SRAM supply vias and scan chains |
| `make layout_checks` | clock insertion and skew, the monitor's keep-out and wires over it, the monitor supply's drop and current density, the final floorplan |
| `make scan_sim`, `make xcheck` | the scan shift through every chain, and the four-state run in which no control output is unknown after reset |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Open items

- The clk tree reaches the falling-edge registers 4.15 ns after the pad against
  3.5 ns, and its arrivals spread by 1.7 ns: the subtrees behind the 69 clock
  gates are built after each gate and not balanced against the ungated
  registers, and the trunk from the north-east pad takes about 1 ns. Timing
  passes with it.
- Activ and GatPoly are unfilled (22.8% against 35%, 5.9% against 15%): fill
  may not lie over cells and the rows are full, so it needs a filler cell that
  carries both layers. The tiled metal fill leaves 2 to 7 of the 800 um
  windows of each of Metal1 to Metal5 under 25%, and one structure lies outside
  the seal ring boundary.
- The sign-off's run record (`runs/signoff.csv`) has not been written yet.
- The mutant check catches 23 of 30 over all modules against 26. The seven
  survivors change nothing that the pins show under the specification; each is
  explained in `signoff/pending`.
- The two soft reset bits are ORed before their synchronizer into pix_clk, so a
  write that clears one and sets the other can glitch it; at worst the
  receiver's soft clear drops for one pix_clk cycle while it is still held.
- The cell count is well over the specification's estimate of about 32,000;
  `runs/001-lanes.rst` gives where the difference lies.
- The chip is one flat level, so flat timing across a hierarchy does not apply.
