// Supply and analog pads for the reference, where they have no logic; the job
// drops them from the netlist as ignored cells

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_IOPadAnalog;
endmodule
