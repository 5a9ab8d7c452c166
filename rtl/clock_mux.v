// Clock multiplexer for the test clock: select high passes clk_test
module clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select),
        .X  (clk_out)
    );

endmodule
