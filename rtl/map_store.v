// Map tile store. Map pixel (y, x) lives in bank {y[0], x[0]}, so the four
// pixels of a 2 x 2 neighbourhood always sit in four different banks and are
// read in one cycle. Map frame pixels are written through the byte mask, and
// the warp's reads return three cycles later from the output registers.
module map_store (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       scan_en,
    input  wire       pixel_valid,
    input  wire       frame_map,
    input  wire [7:0] pixel_data,
    input  wire [6:0] pixel_row,
    input  wire [6:0] pixel_col,
    input  wire       read_valid,
    input  wire [6:0] read_x,
    input  wire [6:0] read_y,
    output reg        sample_valid,
    output reg  [7:0] p00,
    output reg  [7:0] p01,
    output reg  [7:0] p10,
    output reg  [7:0] p11
);

    reg        valid_1;
    reg        valid_2;
    reg  [3:0] x_low_1;
    reg  [3:0] x_low_2;
    reg        y_odd_1;
    reg        y_odd_2;
    wire       pipe_clk;

    wire [63:0] bank_rdata [0:3];

    // Map writes
    wire       map_write = pixel_valid & frame_map;
    wire [3:0] bank_write = {3'd0, map_write} << {pixel_row[0], pixel_col[0]};
    wire [8:0] write_addr = {pixel_row[6:1], pixel_col[6:4]};
    wire [63:0] write_mask = 64'hff << {pixel_col[3:1], 3'b000};
    wire [63:0] write_data = {8{pixel_data}};

    // Read addresses: a bank of the other parity takes the next row or column
    wire [5:0] y_half_next = read_y[6:1] + {5'd0, read_y[0]};
    wire [2:0] x_block_next = read_x[6:4] + {2'd0, &read_x[3:0]};
    wire [8:0] read_addr_0 = {y_half_next, x_block_next};
    wire [8:0] read_addr_1 = {y_half_next, read_x[6:4]};
    wire [8:0] read_addr_2 = {read_y[6:1], x_block_next};
    wire [8:0] read_addr_3 = {read_y[6:1], read_x[6:4]};

    // Banks, the write wins a shared cycle
    sram_1p_512x64 u_bank_0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (read_valid | bank_write[0]),
        .write  (bank_write[0]),
        .addr   (bank_write[0] ? write_addr : read_addr_0),
        .wdata  (write_data),
        .wmask  (write_mask),
        .rdata  (bank_rdata[0])
    );

    sram_1p_512x64 u_bank_1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (read_valid | bank_write[1]),
        .write  (bank_write[1]),
        .addr   (bank_write[1] ? write_addr : read_addr_1),
        .wdata  (write_data),
        .wmask  (write_mask),
        .rdata  (bank_rdata[1])
    );

    sram_1p_512x64 u_bank_2 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (read_valid | bank_write[2]),
        .write  (bank_write[2]),
        .addr   (bank_write[2] ? write_addr : read_addr_2),
        .wdata  (write_data),
        .wmask  (write_mask),
        .rdata  (bank_rdata[2])
    );

    sram_1p_512x64 u_bank_3 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (read_valid | bank_write[3]),
        .write  (bank_write[3]),
        .addr   (bank_write[3] ? write_addr : read_addr_3),
        .wdata  (write_data),
        .wmask  (write_mask),
        .rdata  (bank_rdata[3])
    );

    // Read pipeline, clocked only while a read is in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            sample_valid <= 1'b0;
        end else if (clear) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            valid_1 <= read_valid;
            valid_2 <= valid_1;
            sample_valid <= valid_2;
        end
    end

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (read_valid | valid_1 | valid_2),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_low_1 <= 4'd0;
            y_odd_1 <= 1'b0;
            x_low_2 <= 4'd0;
            y_odd_2 <= 1'b0;
        end else begin
            x_low_1 <= read_x[3:0];
            y_odd_1 <= read_y[0];
            x_low_2 <= x_low_1;
            y_odd_2 <= y_odd_1;
        end
    end

    // Byte of each bank: even-column banks hold x or x + 1, odd-column banks x
    wire [2:0]  lane_even = x_low_2[3:1] + {2'd0, x_low_2[0]};
    wire [2:0]  lane_odd = x_low_2[3:1];
    wire [7:0]  byte_0 = bank_rdata[0][{lane_even, 3'b000} +: 8];
    wire [7:0]  byte_1 = bank_rdata[1][{lane_odd, 3'b000} +: 8];
    wire [7:0]  byte_2 = bank_rdata[2][{lane_even, 3'b000} +: 8];
    wire [7:0]  byte_3 = bank_rdata[3][{lane_odd, 3'b000} +: 8];

    // Order by column, then by row
    wire [7:0] even_left = x_low_2[0] ? byte_1 : byte_0;
    wire [7:0] even_right = x_low_2[0] ? byte_0 : byte_1;
    wire [7:0] odd_left = x_low_2[0] ? byte_3 : byte_2;
    wire [7:0] odd_right = x_low_2[0] ? byte_2 : byte_3;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            p00 <= 8'd0;
            p01 <= 8'd0;
            p10 <= 8'd0;
            p11 <= 8'd0;
        end else begin
            p00 <= y_odd_2 ? odd_left : even_left;
            p01 <= y_odd_2 ? odd_right : even_right;
            p10 <= y_odd_2 ? even_left : odd_left;
            p11 <= y_odd_2 ? even_right : odd_right;
        end
    end

endmodule
