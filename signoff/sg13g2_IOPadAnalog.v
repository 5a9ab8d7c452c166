// The kit's analog pad for simulation: its signal pins, with no connection
// between them, since the pads carry the monitor's supply and no signal
module sg13g2_IOPadAnalog (
    inout wire pad,
    inout wire padres
);
endmodule
