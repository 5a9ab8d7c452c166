// Logic of the kit's pad cells for the equivalence check, where the pads would
// otherwise stand as boxes and hide the constants on test_mode and scan_en

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule
