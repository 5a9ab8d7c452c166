// Scan output select at a result pad; the chain's last flop replaces the tie when the chains are stitched
module scan_out_mux (
    input  wire functional,
    input  wire scan_en,
    output wire out
);

    wire chain_tail;

    sg13g2_tielo u_tail (
        .L_LO (chain_tail)
    );

    sg13g2_mux2_1 u_mux (
        .A0 (functional),
        .A1 (chain_tail),
        .S  (scan_en),
        .X  (out)
    );

endmodule
