// Window buffers between the warp and the correlator. The two buffers fill and
// drain in turn, and each keeps its landmark's descriptor in registers until
// the correlator releases it.
module window_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    output wire        fill_ready,
    input  wire        write_valid,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        fill_done,
    input  wire [4:0]  fill_tile,
    input  wire        fill_found,
    input  wire [8:0]  fill_row,
    input  wire [8:0]  fill_col,
    input  wire        fill_short,
    input  wire [7:0]  fill_frame,
    input  wire        fill_outside,

    output wire        window_ready,
    output wire [4:0]  window_tile,
    output wire        window_found,
    output wire [8:0]  window_row,
    output wire [8:0]  window_col,
    output wire        window_short,
    output wire [7:0]  window_frame,
    output wire        window_outside,
    input  wire        read_valid,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data,
    input  wire        window_release
);

    reg         fill_buffer;
    reg         drain_buffer;
    reg  [1:0]  buffer_full;
    reg  [1:0]  data_select;
    reg  [33:0] descriptor_0;
    reg  [33:0] descriptor_1;

    wire [33:0] fill_descriptor = {fill_tile, fill_found, fill_row, fill_col, fill_short, fill_frame, fill_outside};
    wire [33:0] drain_descriptor = drain_buffer ? descriptor_1 : descriptor_0;
    wire [31:0] buffer_0_data;
    wire [31:0] buffer_1_data;

    // Buffer state
    assign fill_ready = ~buffer_full[fill_buffer];
    assign window_ready = buffer_full[drain_buffer];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer <= 1'b0;
            drain_buffer <= 1'b0;
            buffer_full <= 2'b00;
        end else if (clear) begin
            fill_buffer <= 1'b0;
            drain_buffer <= 1'b0;
            buffer_full <= 2'b00;
        end else begin
            if (fill_done)
                fill_buffer <= ~fill_buffer;
            if (window_release)
                drain_buffer <= ~drain_buffer;
            buffer_full[0] <= (buffer_full[0] | (fill_done & ~fill_buffer)) & ~(window_release & ~drain_buffer);
            buffer_full[1] <= (buffer_full[1] | (fill_done & fill_buffer)) & ~(window_release & drain_buffer);
        end
    end

    // Descriptors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            descriptor_0 <= 34'd0;
        else if (fill_done & ~fill_buffer)
            descriptor_0 <= fill_descriptor;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            descriptor_1 <= 34'd0;
        else if (fill_done & fill_buffer)
            descriptor_1 <= fill_descriptor;
    end

    assign window_tile = drain_descriptor[33:29];
    assign window_found = drain_descriptor[28];
    assign window_row = drain_descriptor[27:19];
    assign window_col = drain_descriptor[18:10];
    assign window_short = drain_descriptor[9];
    assign window_frame = drain_descriptor[8:1];
    assign window_outside = drain_descriptor[0];

    // Buffers
    wire write_0 = write_valid & ~fill_buffer;
    wire write_1 = write_valid & fill_buffer;
    wire read_0 = read_valid & ~drain_buffer;
    wire read_1 = read_valid & drain_buffer;

    sram_1p_256x32 u_buffer_0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (write_0 | read_0),
        .write  (write_0),
        .addr   (write_0 ? write_addr : read_addr),
        .wdata  (write_data),
        .wmask  (32'hFFFF_FFFF),
        .rdata  (buffer_0_data)
    );

    sram_1p_256x32 u_buffer_1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (write_1 | read_1),
        .write  (write_1),
        .addr   (write_1 ? write_addr : read_addr),
        .wdata  (write_data),
        .wmask  (32'hFFFF_FFFF),
        .rdata  (buffer_1_data)
    );

    // Read data follows the buffer it was read from, so a release with reads
    // still in flight does not switch their data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            data_select <= 2'b00;
        else
            data_select <= {data_select[0], drain_buffer};
    end

    assign read_data = data_select[1] ? buffer_1_data : buffer_0_data;

endmodule
