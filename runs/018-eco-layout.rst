Run 018: the ECO layout, first and final
========================================

``make eco-layout`` runs ``eco/monitor_single.tcl`` in the router on the frozen
``6_final.odb`` of run 017: seven cells, their connections, an incremental
global route and a detailed route of the changed nets, then fill cells in what
is left. The stage takes about 25 s at 8 threads, so each try below was a whole
ECO. Each layout was judged by the sign-off's ``frozen`` check (against the
frozen DEF) and by a comparison of the two DEFs' NETS sections.

The first plan gave 19 nets: the seven new ones and twelve frozen nets whose pins
change (``control[2]``, the three read data nets ``_35926_``, ``_35939_`` and
``_35999_``, and ``_12263_``, ``_12265_``, ``_35902_``, ``_35903_``,
``monitor_done``, write data bit 5, ``net5889`` and ``clknet_leaf_189``, which
each gain a pin).

First layout
------------

Each new cell took the nearest run of abutting fill and decap cells, and every
touched net was routed again from scratch. The frozen check passed, with the
new register as the clock tree's one change, but four more nets had changed
wiring:

.. code-block:: text

   figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23
   _35921_                                  wires only
   net896                                   wires only
   u_core.u_regfile.active_pose\[152\]      wires only
   u_core.u_regfile.harris_threshold\[2\]   wires only

The router's first iteration had 7 violations (6 shorts on Metal2, a Metal3
spacing), which it cleared by moving these neighbours: three lay on Metal2 over
a new cell's pins (``active_pose[152]`` ran across the new flop), one beside a
rerouted read data net. The router moves neighbours whatever their wire type
or dont_touch; a try that set dont_touch on every other net changed nothing.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Change
     - Nets changed
     - Outcome
   * - First layout
     - 23
     - four neighbours moved
   * - New cells only where no Metal1 or Metal2 signal wire lies over them
     - 20
     - the flop moved 110 um east along its row; one neighbour left,
       ``drop_count[8]``, whose Metal4 jog the rerouted ``_12263_`` crossed
   * - The changed nets held to Metal2 and Metal3
     - 24
     - 16 first-iteration violations, five neighbours moved; dropped
   * - Neighbours held as fixed special wiring while routing
     - 1,030
     - the held shapes (via boxes on both layers) were larger than the
       wires, gave 1,336 violations, and the router then moved over a
       thousand other nets; dropped
   * - Frozen nets that only gain a pin keep their wire, and the router adds
       the branch; nets that lose a pin are routed anew
     - 19
     - no violation in any iteration, no neighbour moved

Final layout
------------

The last row is how the ECO routes. ``_12263_``, for example, keeps 31 of its
33 route segments and gains 10; ``control[2]``, which loses the hold term's
pin, is routed anew. Two more changes followed from the checks:

- Hold in shift failed by 0.063 ns at fast on the new register's write data,
  straight from ``request_hold_data[5]`` (``--only slack`` at 7.5 ns). The
  select now takes bit 5 behind the hold delay (``hold4627``) that the
  register file's other loads of it already take, and ``net7021`` changes in
  place of the write data net.
- With the register a plain flop outside the chains, the scan shift check
  failed every chain: "1 flops of the netlist have no scan input, first
  ['u_core.u_regfile.monitor_single$_DFFE_PP0P_']", 0 passed, 8 failed. Scan
  is full by the specification, so the register became a scan flop on the
  link from ``control[2]`` to ``control[3]`` in chain 2, on the same clock
  leaf and edge; its scan enable ``net896`` gains a load, 20 nets in all, and
  the check then passed all eight chains (chain 2 with 1,008 flops, latency
  1,007 cycles measured).

.. code-block:: text

   eco: u_core.u_regfile.monitor_single$_DFFE_PP0P_  sg13g2_sdfrbpq_1 at  2716.32  1081.08
   eco: eco_monitor_single_select                    sg13g2_mux2_1    at  2639.04  1081.08
   eco: eco_monitor_enable_clear                     sg13g2_nand2_1   at  2607.84  1077.30
   eco: eco_monitor_enable_keep                      sg13g2_and2_1    at  2609.76  1065.96
   eco: eco_read_gate_5                              sg13g2_a21o_1    at  2358.72  1220.94
   eco: eco_read_gate_0                              sg13g2_and2_1    at  2322.72  1217.16
   eco: eco_read_gate_1                              sg13g2_or2_1     at  2352.00  1202.04
   eco: 13 fill and decap cells taken out
   eco: 20 nets routed again
   eco: 6 fill cells added
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9905] check_wiring: 0 faults.
   [INFO ANT-0002] Found 0 net violations.
   PASS  frozen  7 of 7 items passed   (clock_tree: frozen.except allows 1 changes)
   PASS  slack   42 of 42 items passed   (133 MHz grade, setup_slack_ns=0.032037 hold_slack_ns=0.008962)
   scan shift: 8 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - First layout
     - Final layout
   * - Cells added (logic)
     - 7
     - 7
     - 7
   * - Fill and decap cells taken out, fill cells added
     - as the room needs
     - 14, 4
     - 13, 6
   * - Frozen cells moved
     - 0
     - 0
     - 0
   * - Nets routed again
     - 19, then 20 with the scan link
     - 23
     - 20
   * - Setup and hold at 7.5 ns
     - +0.032, +0.009 ns
     - not run
     - +0.032, +0.009 ns

The sign-off counts neither the fill and decap cells taken out nor the fill cells
added (cells_removed 0); the ECO's log lists them by name. The metal fill is
redone over the whole die from the ECO's DEF: a KLayout XOR of the frozen GDS
and the ECO GDS of run 019's clean clone finds 6,160 differing shapes, every one
inside x 2,294 to 2,735 um, y 1,065 to 1,261 um, the area of the new cells and
their nets. The clone's ECO DEF, netlist and chain list equal those of the
working build byte for byte.

Not checked here: power, DRC and LVS, which are judged in runs/019.
