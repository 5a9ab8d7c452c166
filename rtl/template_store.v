// Template store in two 512x64 macros, one 16-pixel column an address, with capture writes ahead of reads
module template_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_valid,
    input  wire [8:0]   write_addr,
    input  wire [127:0] write_data,
    input  wire         read_valid,
    input  wire [8:0]   read_addr,
    output wire         read_grant,
    output wire [127:0] read_data
);

    wire       macro_enable = write_valid | read_valid;
    wire [8:0] macro_addr   = write_valid ? write_addr : read_addr;

    assign read_grant = read_valid & ~write_valid;

    sram_1p_512x64 u_half_0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (macro_enable),
        .write  (write_valid),
        .addr   (macro_addr),
        .wdata  (write_data[63:0]),
        .wmask  ({64{1'b1}}),
        .rdata  (read_data[63:0])
    );

    sram_1p_512x64 u_half_1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (macro_enable),
        .write  (write_valid),
        .addr   (macro_addr),
        .wdata  (write_data[127:64]),
        .wmask  ({64{1'b1}}),
        .rdata  (read_data[127:64])
    );

endmodule
