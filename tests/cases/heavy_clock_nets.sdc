# Bad constraints for the clock tree check: half a picofarad on every tree net makes the trees late
source constraints/func.sdc
set_load 0.5 [get_nets -quiet clknet_*]
