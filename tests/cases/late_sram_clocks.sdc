# Bad constraints for the clock tree check's SRAM lead: a picofarad on the net at
# each SRAM clock pin makes the macros' clocks late, behind their read registers
source constraints/func.sdc
set_load 1.0 [get_nets -quiet -of_objects [get_pins -quiet -hierarchical */u_macro/*_CLK]]
