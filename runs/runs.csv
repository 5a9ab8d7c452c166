run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-lanes,2026-12-21,d2e1369,synthesis,,,,,,738484,"LANES set to 12: 45,159 cells at 12 lanes, 46,948 at 16, 50,843 at 24 (trial synthesis of kauri_core)"
002-first-placement,2026-12-21,af9c8cb,placement,-1.50,-15.32,,0,,2541910,"slow corner func, ideal clocks; only the 11 pixel capture flops fail; utilization 57.6%"
003-outline,2026-12-21,028eac9,3_place,-1.53,-15.57,,0,,2541208,core 2420 x 2018.5 um for 52% at placement; pixel capture waits for its tree
004-clock-tree-router,2026-12-21,028eac9,4_cts,,,,,,,"router's tree builder: 3676 buffers, 56 levels, clk latency 6.90 to 7.55 ns"
004-clock-tree-openroad,2026-12-21,028eac9,4_cts,-0.96,-1.12,-0.01,,,,"openroad tree, 400 um spacing: clk arrivals 1.84 to 4.07 ns, mean 2.89"
005-route-grid-first,2026-12-21,028eac9,5_route,-0.65,-2.65,-0.01,145,402,,"402 violations, all on pad supply straps: TopVia2 arrays, VDD pad blockage, VSS notch"
005-route-grid-fixed,2026-12-21,028eac9,5_route,-0.65,-2.65,-0.01,1,0,,straps fixed and layer adjustments lowered; signals and grid clean
006-signoff-first,2026-12-21,028eac9,6_final,-0.23,,-1.51,1,0,1037500,"open filler supplies, ports on TopMetal2, no hold repair in shift, capture skew 0.82 ns"
006-before-eco,2026-12-21,028eac9,6_final,-0.016,,0.037,1,0,1031133,"irq output misses by 16 ps, one clock pin at 274 ps slew; lvs fails on the seal ring, drawn with its sides swapped"
006-final,2026-12-21,c74714d,6_final,0.137,0,0.037,1,0,1031147,"ECO: irq clock one level up, buffer at stats_dy[1] clock; timing and layout pass; decks not run on the final GDS; clk fall insertion 4.15 ns"
007-signoff,2026-12-21,a5de6c8,signoff,0.137,0,0.037,1,18,1031147,"whole sign-off from a clean checkout: FAIL on crossings (one shift-mode reset entry, listed since), drc (density and seal ring), record; mutants open; lvs, gatesim, slack, ir pass"
008-clock-tree-first,2026-12-21,bdf93cf,4_cts,0.000,0,0.100,,,2634000,"gate copies of 8, 600 um buffers, balance to the 98th percentile: clk registers 2.55 to 2.84 ns on estimates; the sign-off found 2,781 clock pins over 150 ps slew behind the copies"
008-clock-tree-six,2026-12-21,360da6f,4_cts,0.000,0,0.100,,,2699870,"gate copies of 6 within 60 um, tolerance 0.2 ns: clk registers 2.52 to 2.94 ns on estimates; utilization 53.8% after the tree"
009-signoff-5da6789,2026-12-21,5da6789,signoff,,,,0,,,"slack 42/42 and clocks 16/16, but equiv and rtl fail: res_phase_q hung early on a rising tree net"
009-signoff-df5edd1,2026-12-21,df5edd1,signoff,-0.078,-0.138,-0.722,0,,,"equiv and rtl pass; setup miss on the correlator statistics, removal miss in shift on the pixel reset synchronizer; fill too close to the SRAMs"
010-eco-signoff,2026-12-21,c894546,signoff,0.181,0,0.016,0,0,1077344,"ECO (two reset delay cells, two resized adder cells) and whole sign-off: 27 passed; drc and record fail only on stale pending rows (clean deck, record written); mutants open; clk spread 0.65 ns on extracted wires"
011-clock-leaf-eco,2026-12-22,e97eee4,signoff,0.215,0,0.017,0,0,1079535,"clock leaf ECO (302 buffers ahead of 286 early leaves) and whole sign-off from a clean checkout: SIGNOFF OPEN, 28 passed, mutants open; clk spread 0.450 ns on extracted wires; utilization 54.0095%, 0.0095 points over the floorplan check's bar"
012-release,2026-12-22,405c130,signoff,0.215,0,0.017,0,0,1077572,"clock leaf ECO with smaller leaf drivers (61 resized, 305 cells) and whole sign-off from a clean checkout with --record: SIGNOFF OPEN, 28 passed, mutants open; every own check passes (utilization 53.97%, clk spread 0.450 ns); hand-off views; release run"
013-pads-as-installed,2026-12-22,bf8f439,signoff,0.215,0,0.017,0,0,1077572,"release 1.0 layout rebuilt from a clean checkout with the kit's pad libraries read as installed and the analog pad by a view of its own: SIGNOFF OPEN, 28 passed, the same figures as run 012; mutant check at patience 16: the same limits and survivors"
014-clock-power,2026-12-22,858678e,signoff,0.262,0,0.027,0,0,1027090,"release 1.1: gate copies clustered as registers, buf_4 leaves, shared balance delay, clock leaf table read from the new layout (52 leaves); whole sign-off from a clean checkout with --record: SIGNOFF OPEN, 28 passed, mutants open; power 102.59 mW (clock 24.6), clk spread 0.451 ns, utilization 53.0%"
015-grade-133,2026-12-22,1340277,signoff,0.032,0,0.009,0,,1030360,"133 MHz grade: release 1.1 layout at 7.5 ns -0.546 ns (240 endpoints, 211 SRAM reads); synthesis and layout at 7.5 ns, SRAM lead per macro, read registers at the pins, the normalizer's select register, clock leaf table from the new layout; --only slack at 7.5 ns +0.032 ns, at 8.333 ns +0.622 ns"
016-release-1.2,2026-12-22,90164ff,signoff,0.032,0,0.009,0,0,1030360,"whole sign-off of the release 1.2 layout from clean clones with --record: 120 MHz SIGNOFF OPEN 28 passed (mutants), 133 MHz SIGNOFF OPEN 25 passed (the locked bench's monitor test at 7.5 ns and the runs that stop on it); power 104.25 and 107.92 mW; release runs FAIL on those items alone; views of both grades miss nothing"
017-frozen-rebuild,2026-12-23,100a5f5,final,,,,,,1030360,"release 1.2 rebuilt from a clean checkout of its commit: synthesis netlist, final DEF, final netlist and chain list equal byte for byte; GDS equal by XOR of every layer (0 differing shapes)"
018-eco-layout,2026-12-23,89966f2,eco,,,,0,0,1030490,"release 1.3 ECO on the frozen database: first layout 23 nets changed (4 neighbours moved by the router); final 7 cells, 0 moved, 20 nets routed again after keeping the wires of nets that only gain a pin, room under no Metal1/Metal2 wire, the write data behind its hold delay and the register in scan chain 2; --only slack at 7.5 ns +0.032 / +0.009 ns"
019-eco-signoff,2026-12-23,89966f2,signoff,0.032,0,0.009,0,92699,1030490,"whole sign-off of the ECO layout from a clean clone with --record: 120 MHz SIGNOFF OPEN 27 passed (mutants, extra rules GFil.j and Slt.c.TM2, power goal), 133 MHz SIGNOFF OPEN 26 passed (the locked monitor test at 7.5 ns and the runs that stop on it); frozen passes; power 110.47 and 115.19 mW with line buffer accesses counted; views of both grades miss nothing"
020-spare-cells,2026-12-23,34c1ee4,4_cts,-1.32,-15.11,,0,,2555504,"spare cells in the place stage: 47 groups (45 on a 245.5 x 255.6 um grid, one each at the register file and the SPI slave), 1,128 cells, 15,350 um2; chains 1,018 to 1,019 flops, 14 lockup latches as without spares; 94 spare flops on 48 ungated clk leaves, slew at most 98.9 ps at slow on estimated wires at 4_cts; structure, equiv and rtl pass on 3_place with no listed case; wns, tns and area at 3_place"
021-clock-power,2026-12-23,6c5a19c,4_1_tree,0.645,,-0.006,,,,"power levers at the tree stage (estimates, run 019 activity): release 1.3's tree scripts 105.89 mW, window 0.6 ns 99.53, derate 1.0 103.99, gate copies of 8 105.13, window 0.6 with derate 1.0 97.76 (chosen, 97.72 after repair, 767 hold buffers against 508); first routed layout of the new tree: power 101.16 mW, setup +0.645/+0.039 ns, hold -0.006 ns at an SRAM input, clk spread 0.791 ns"
022-first-layouts,2026-12-23,466413f,final,0.328,,0.018,0,,,"first full layouts of the new base with spares, new fill and pad straps: func recovery into the pixel reset synchronizer -0.488 ns with the release 1.3 chain (dropped), setup at 7.5 ns -0.010 ns on correlator to normalizer (normalizer held to 0.2 ns, then +0.328 ns), removal in shift -0.172 ns (two ECO cells); power 101.98 mW with spares against 101.16 without; 133 MHz figures of the last layout"
023-extra-rules,2026-12-23,eb82f1d,gds,,,,0,0,,"signoff --only drc with the extra rules on the first GDS of the new base: PASS 3/3 in 2838 s; GFil.j 92,676 to 0, Slt.c.TM2 23 to 0; 851 Pad.fR markers inside the kit's pad cells not counted, as in release 1.3"
024-new-base-signoff,2026-12-23,3681d9c,signoff,0.328,0,0.018,0,0,1019600,"whole sign-off of the new base from a clean clone with --record: 120 MHz SIGNOFF OPEN 28 passed (mutants tool: row alone; drc with extra rules, goals with power 102.69 mW pass), 133 MHz SIGNOFF OPEN 25 passed (locked monitor test rows), power 106.58 mW; own checks pass"
025-repaired-rtl-layout,2026-12-24,242e9db,final,0.061,0,0.005,0,0,1029390,"layout of the repaired RTL (82 new flops): first layout missed removal at the pixel reset synchronizer's stage2 (-0.144 ns) and hold at g_shadow[8].word[10] (-0.008 ns) in shift at fast; two ECO delay cells, then slack/clocks/electrical pass at both grades; setup +0.061 ns at 7.5 ns, +0.421 ns at 8.333 ns"
026-release-1.5-signoff,2026-12-24,fda3ac3,signoff,0.061,0,0.005,0,0,1029390,"whole sign-off of release 1.5 from a clean clone with --record: 120 MHz SIGNOFF OPEN 28 passed (mutants tool: row alone, 25/30 and 16/20), 133 MHz SIGNOFF OPEN 25 passed (locked monitor test rows), power 103.61 and 107.6 mW; own checks pass"
027-release-runs,2026-12-24,4203877,signoff,0.061,0,0.005,0,0,1029390,"release runs (--release) of release 1.5 from a clean clone: 120 MHz SIGNOFF FAIL 29 passed (mutants alone, the tool: row), 133 MHz SIGNOFF FAIL 26 passed (locked monitor test rows); mutant check alone 25/30 and 16/20 again; ir with feed points at the pad straps VDD 3.14 VSS 2.93 mV"
028-release-1.5-update-signoff,2026-12-24,3bfd86d,signoff,0.061,0,0.005,0,0,1029390,"whole sign-off from a clean clone with --record, layout equal to run 026: 120 MHz SIGNOFF OPEN 28 passed (mutants tool: row alone), 133 MHz SIGNOFF OPEN 25 passed (locked monitor test rows); drop fed at the pad straps VDD 3.14 VSS 2.93 mV; own checks pass; record unchanged"
029-pad-libraries-signoff,2026-12-25,46fa1d0,signoff,0.023,0,0.004,0,0,1027339,"pads timed at the core's own supply with one Liberty view of each cell, analog landing cuts 0.5 um clear of the pad's Via2, irq register on the clock pad's net, ECO cells in whole gaps; whole sign-off from a clean clone with --record: 120 MHz SIGNOFF OPEN 28 passed (mutants tool: row alone), 133 MHz SIGNOFF OPEN 25 passed (locked monitor test rows); power 103.44 and 107.41 mW; kit decks on the analog pads' window: no V2 marker; own checks pass"
