// 512x32 two-port SRAM, port A writes and port B reads, read data registered at the macro
module sram_2p_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [31:0] wdata,
    input  wire [31:0] wmask,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output reg  [31:0] rdata
);

    wire [31:0] macro_dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read data goes straight into this register, with no logic before it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= 32'd0;
        else
            rdata <= macro_dout;
    end

endmodule
