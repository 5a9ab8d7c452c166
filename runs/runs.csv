run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-lanes,2026-12-21,d2e1369,synthesis,,,,,,738484,"LANES set to 12: 45,159 cells at 12 lanes, 46,948 at 16, 50,843 at 24 (trial synthesis of kauri_core)"
002-first-placement,2026-12-21,af9c8cb,placement,-1.50,-15.32,,0,,2541910,"slow corner func, ideal clocks; only the 11 pixel capture flops fail; utilization 57.6%"
