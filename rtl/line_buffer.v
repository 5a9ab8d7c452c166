// Rolling buffer of the last 16 camera rows in four two-port macros. Lane
// group k keeps, at the column's address, the rows whose row mod 16 is 4k to
// 4k+3, one byte each. A camera pixel reads its column on port B and is
// written on port A a cycle later, and two cycles after the pixel the column
// of rows R-15 to R leaves in row order with the live pixel as its last byte.
module line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         frame_map,
    input  wire         pixel_valid,
    input  wire [7:0]   pixel_data,
    input  wire [8:0]   pixel_row,
    input  wire [8:0]   pixel_col,
    output wire         column_valid,
    output wire [8:0]   column_row,
    output wire [8:0]   column_col,
    output wire [127:0] column_data
);

    wire         camera_pixel;
    wire [3:0]   lane_write;
    wire [31:0]  write_mask;
    wire [127:0] buffer_rows;
    wire [127:0] rotate_1;
    wire [127:0] rotate_2;
    wire [127:0] rotate_4;
    wire [127:0] rotate_8;
    reg          write_valid;
    reg  [8:0]   write_row;
    reg  [8:0]   write_col;
    reg  [7:0]   write_pixel;
    reg          live_valid;
    reg  [8:0]   live_row;
    reg  [8:0]   live_col;
    reg  [7:0]   live_pixel;

    assign camera_pixel = pixel_valid & ~frame_map;

    // Write stage, one cycle behind the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else if (clear)
            write_valid <= 1'b0;
        else
            write_valid <= camera_pixel;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_row   <= 9'd0;
            write_col   <= 9'd0;
            write_pixel <= 8'd0;
        end else begin
            write_row   <= pixel_row;
            write_col   <= pixel_col;
            write_pixel <= pixel_data;
        end
    end

    assign lane_write = write_valid ? (4'b0001 << write_row[3:2]) : 4'b0000;
    assign write_mask = 32'h0000_00ff << {write_row[1:0], 3'b000};

    // Lane macros
    sram_2p_512x32 u_lane_0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (lane_write[0]),
        .write_addr   (write_col),
        .wdata        ({4{write_pixel}}),
        .wmask        (write_mask),
        .read_enable  (camera_pixel),
        .read_addr    (pixel_col),
        .rdata        (buffer_rows[31:0])
    );

    sram_2p_512x32 u_lane_1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (lane_write[1]),
        .write_addr   (write_col),
        .wdata        ({4{write_pixel}}),
        .wmask        (write_mask),
        .read_enable  (camera_pixel),
        .read_addr    (pixel_col),
        .rdata        (buffer_rows[63:32])
    );

    sram_2p_512x32 u_lane_2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (lane_write[2]),
        .write_addr   (write_col),
        .wdata        ({4{write_pixel}}),
        .wmask        (write_mask),
        .read_enable  (camera_pixel),
        .read_addr    (pixel_col),
        .rdata        (buffer_rows[95:64])
    );

    sram_2p_512x32 u_lane_3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (lane_write[3]),
        .write_addr   (write_col),
        .wdata        ({4{write_pixel}}),
        .wmask        (write_mask),
        .read_enable  (camera_pixel),
        .read_addr    (pixel_col),
        .rdata        (buffer_rows[127:96])
    );

    // Live pixel, aligned with the read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            live_valid <= 1'b0;
        else if (clear)
            live_valid <= 1'b0;
        else
            live_valid <= write_valid;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_row   <= 9'd0;
            live_col   <= 9'd0;
            live_pixel <= 8'd0;
        end else begin
            live_row   <= write_row;
            live_col   <= write_col;
            live_pixel <= write_pixel;
        end
    end

    // Row order: rotating by R mod 16 bytes puts row R-16 in byte 0
    assign rotate_1 = live_row[0] ? {buffer_rows[7:0], buffer_rows[127:8]} : buffer_rows;
    assign rotate_2 = live_row[1] ? {rotate_1[15:0], rotate_1[127:16]} : rotate_1;
    assign rotate_4 = live_row[2] ? {rotate_2[31:0], rotate_2[127:32]} : rotate_2;
    assign rotate_8 = live_row[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;

    assign column_valid = live_valid;
    assign column_row   = live_row;
    assign column_col   = live_col;
    assign column_data  = {live_pixel, rotate_8[127:8]};

endmodule
