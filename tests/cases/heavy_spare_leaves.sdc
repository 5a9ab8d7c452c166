# Bad constraints for the clock tree check: 0.3 pF on the clock nets of the spare flops slows their leaves
source constraints/func.sdc
set_load 0.3 [get_nets -of_objects [get_pins spare_*/CLK]]
