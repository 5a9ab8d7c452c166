// Writes the template columns of each tile's current best corner while its row r+8 streams
module patch_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         scan_en,
    input  wire         column_valid,
    input  wire [8:0]   column_row,
    input  wire [8:0]   column_col,
    input  wire [127:0] column_data,
    input  wire [7:0]   tile_best_valid,
    input  wire [55:0]  tile_best_row,
    input  wire [47:0]  tile_best_col,
    output reg          write_valid,
    output reg  [8:0]   write_addr,
    output reg  [127:0] write_data
);

    // Corner of the column's tile
    wire [2:0] tile      = column_col[8:6];
    wire       found     = tile_best_valid[tile];
    wire [6:0] found_row = tile_best_row[7*tile +: 7];
    wire [5:0] found_col = tile_best_col[6*tile +: 6];

    // Row r+8, columns c-7 to c+8
    wire       row_match = column_row[6:0] == (found_row + 7'd8);
    wire [7:0] offset    = {2'b00, column_col[5:0]} - {2'b00, found_col} + 8'd7;
    wire       capture   = column_valid & found & row_match & (offset[7:4] == 4'd0);
    wire       capture_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else if (clear)
            write_valid <= 1'b0;
        else
            write_valid <= capture;
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 9'd0;
            write_data <= 128'd0;
        end else begin
            write_addr <= {column_row[8:7], tile, offset[3:0]};
            write_data <= column_data;
        end
    end

endmodule
