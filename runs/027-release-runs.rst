Run 027: release runs of release 1.5, the mutant check alone, drop fed at the pads
====================================================================================

Three runs on the layout of release 1.5, none of which changes it.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of 4203877
on an empty build folder (04:19 to 06:08). The flow rebuilt the chip: its
synthesis netlist and final DEF equal those of run 026 byte for byte. The
release bars allow no open item, so every pending row counts as a failure, and
the kit's extra rules are not run on a release of over 10,000 cells.

.. code-block:: text

   kauri_trn (120 MHz)
   PASS  crossings 11/11, equiv 6/6, rtl 7/7, bench 12/12, gatesim 14/14, coverage 3/3
   PASS  slack 42/42, clocks 16/16, electrical 19/19, power 5/5, ir 4/4, goals 4/4
   PASS  lvs 27/27 (2892 s), drc 3/3 (2637 s, main deck)
   FAIL  mutants: fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: power_mw=103.61 setup_slack_ns=0.42144 hold_slack_ns=0.005461
   SIGNOFF FAIL kauri_trn (not signed off): 29 passed; failed: mutants

   kauri_trn_133 (133 MHz)
   FAIL  bench: run/test=monitor: ERROR at 30.855 us: supply conversion, monitor_done cleared: irq is 1, expected 0
   FAIL  gatesim 12/14 (the same test, synth and final), coverage, mutants (stop on it)
   figures: power_mw=107.6 setup_slack_ns=0.061254 hold_slack_ns=0.005461
   SIGNOFF FAIL kauri_trn_133 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

What fails is what the pending list holds open in the ordinary runs: the
mutant bar at 120 MHz (the 'tool:' row) and the locked monitor test at 7.5 ns
with the checks that stop on it. Every other check passes at the release bars.
The project's own checks in the same run all passed, as in run 026.

The mutant check alone
----------------------

``signoff run signoff/kauri_trn.toml --only mutants --out build/signoff/mut_retry``
on 4203877 (228 s): 25 of 30 over all modules (one more proved equivalent) and
16 of 20 in control logic, the same survivors as run 026 (0, 4, 19, 20, 24 and
90, 100, 106, 108). The check still runs each equivalence proof under
``prlimit --cpu=20`` and each set-aside analysis under ``--cpu=19``, so the
'tool:' row stands.

Drop fed at the pads
--------------------

``signoff run --only ir`` on run 026's layout (clone of fda3ac3) with a copy of
the configuration whose VDD and VSS feed points stand at the pad ends of each
north and south pad's straps to the core ring, two a pad, as
``scripts/power_sources.py`` now writes them (ten points a net, 2414 s):

.. code-block:: text

   VDD   3.14 mV   (3.17 mV fed where each connection meets the ring, run 026)
   VSS   2.93 mV   (2.94 mV)
   AVDD  2.36 mV, AVSS 2.03 mV (unchanged)
   PASS  ir 4 of 4

The straps are now inside the analysis. The drop falls slightly, since a pad's
two feed points spread its current over the ring where one point at the ring
did not. The configuration was changed to these points in 16d43f1.
