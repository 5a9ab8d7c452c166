# Bad constraints for the clock tree check's SRAM lead: five picofarads on the net at
# each SRAM clock pin makes the macros' clocks late, behind their read registers
source constraints/func.sdc
set_load 5.0 [get_nets -of_objects [get_pins *.u_macro/*_CLK]]
