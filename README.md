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

![Placed layout](doc/layout.png)

**Status: not signed off.** The RTL, its testbench and the flow through
placement are in place; the clock tree, routing, GDS and the whole sign-off run
are the next stage of work. Open items are listed below and in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at slow, 1.08 V 125 C, 5% OCV | placement: all core paths met; pixel capture -1.50 ns before its clock delay | runs/002, af9c8cb |
| Latency, last pixel to last result | 17,000 core cycles | 14,564 | testbench workload, 1fcd7e6 |
| Throughput (lane cycles a landmark) | 23,200 | 20,724 (1,727 cycles x 12 lanes) | testbench workload, 1fcd7e6 |
| Lanes | 12 to 24 | 12 | runs/001, d2e1369 |
| Utilization | 53% | 57.6% at placement | runs/002, af9c8cb |
| Aspect | about 1.2 | 1.20 (2,300 x 1,920 um core) | runs/002, af9c8cb |
| Insertion delay clk, pix_clk | 3.5 ns | not measured yet (no clock tree) | |
| Static IR drop | 30 mV core, 24 mV monitor | not measured by sign-off yet | |
| Signal layers | Metal1 to Metal5 | set in the flow; not routed yet | |
| Cells | about 32,000 (estimate) | 42,295 logic, flops and clock gates | runs/001, d2e1369 |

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
| `make check_floorplan` | utilization, macro orientation and pin edges, keep-outs, pad order, SRAM supply vias and scan chains |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Open items

- The clock trees, routing, fill, GDS with seal ring and metal fill, and a whole
  sign-off run have not been done.
- Utilization is 57.6% at placement against 53%; the outline is to grow before
  the clock tree.
- The pixel capture flops need the planned 2 ns clock delay, which comes with the
  clock tree.
- The testbench's runs take 58 s together against the 40 s the sign-off asks for.
- The cell count is well over the specification's estimate of about 32,000;
  `runs/001-lanes.rst` gives where the difference lies.
