Run 024: whole sign-off of the release 1.4 base
===============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 3681d9c
on an empty build folder: the flow built the chip from the RTL (its synthesis
netlist and final DEF equal those of layout e in runs/022, byte for byte),
signed off both grades and ran the project's own checks. The record is commit
ba37956.

.. code-block:: text

   kauri_trn (120 MHz, extra rules on)
   SIGNOFF OPEN kauri_trn (not signed off): 28 passed; open: mutants
   PASS  drc 3/3 (3198 s), lvs 27/27, ir 4/4, slack 42/42, clocks 16/16, power 5/5, goals 4/4
   OPEN  mutants: 24 of 30 caught (26 needed), control 16 of 20 ('tool:' row)
   figures: power_mw=102.69 setup_slack_ns=0.65968 hold_slack_ns=0.017984 synth_cells=44659

   kauri_trn_133 (133 MHz)
   SIGNOFF OPEN kauri_trn_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   figures: power_mw=106.58 setup_slack_ns=0.32811 hold_slack_ns=0.017984

The 133 MHz items open are the locked bench's monitor test at 7.5 ns and the
runs that stop on it, as in releases 1.2 and 1.3 (``tb/pending``).

Power at the 120 MHz workload, by ``scripts/power_breakdown.tcl`` on this
run's inputs (the SRAM row without the 6.21 mW line buffer correction, which
the sign-off's figure adds):

.. code-block:: text

   group (mW)          release 1.3   release 1.4
   clock gates               4.7         4.72
   clock tree               13.6        12.30
   clock balance             7.4         0.88
   clock leaf eco            0.4         0
   register clock           14.0        14.39
   SRAMs (corrected)        22.2        22.18
   pads                     37.1        37.06
   data logic                7.4         7.42
   leakage                   3.7         3.73
   total                   110.47      102.69

The 1,128 spare cells draw 0.49 mW, and the 36 leaf buffers that clock spare
flops alone 0.13 mW more.

Own checks (all passed, each bad case failed as it must): floorplan 52.8% and
47 full spare groups; clock tree clk 1.599 to 2.347 ns (spread 0.747, bound
1.0), result port registers 3.235 ns, monitor interface 2.768 ns, every SRAM
lead in 0.2 to 1.2 ns, every spare flop on an ungated leaf; monitor zone;
AVDD 2.36 mV, AVSS 2.03 mV; pad list; supply feed points; scan shift 8 of 8
(chains of 1,018 and 1,019 flops, 14 lockup latches); four-state reset check
(ID 0x4B540C02); SRAM clock power of both configurations within 1%.

Not run: the release runs (``--release``) of this layout.

Views: ``make views`` on the same layout (its DEF equal to the clone's), with
the clone's 120 MHz sign-off run for the clock tree and IR reports: the twelve
timing summaries of both grades read "nothing missed", and the IR report
"ir report: 4 nets, nothing over its limit".

CI: ``.ci/run`` with an empty HOME in a clean clone of 3287dc2 ended "ci:
every step passed" in 19 min 52 s.
