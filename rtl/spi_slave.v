// Mode 0 SPI slave, whose shift logic runs on the SPI clock and is held in
// reset while chip select is high. Each access reaches clk as a flip of
// request_toggle with the command, address and write data held beside it, and
// clk answers with acknowledge_toggle and the read data in read_data_hold. A
// read shifts out the held data only if the acknowledge has come back,
// otherwise zeros.
module spi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        spi_clk,
    input  wire        spi_rst_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    output wire        request,
    output wire        request_write,
    output wire [6:0]  request_addr,
    output wire [31:0] request_data,
    input  wire [31:0] read_data
);

    reg  [5:0]  bit_count;
    reg  [30:0] shift_in;
    reg  [31:0] shift_out;
    reg         miso_q;
    reg         request_toggle;
    reg         request_hold_write;
    reg  [6:0]  request_hold_addr;
    reg  [31:0] request_hold_data;
    reg         acknowledge_toggle;
    reg  [31:0] read_data_hold;
    wire        acknowledge_sync;
    wire        request_sync;
    wire        hold_clk;
    wire        command_edge;
    wire        load_edge;
    wire        write_edge;

    // Rising edges since chip select fell, stopping at 40
    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n)
            bit_count <= 6'd0;
        else if (bit_count != 6'd40)
            bit_count <= bit_count + 6'd1;
    end

    assign command_edge = (bit_count == 6'd7);
    assign load_edge    = (bit_count == 6'd15);
    assign write_edge   = (bit_count == 6'd39);

    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n)
            shift_in <= 31'd0;
        else
            shift_in <= {shift_in[29:0], spi_mosi};
    end

    // Request toggle and held command
    // These are reset by the core reset, not by chip select, because clk may
    // still be sampling them after chip select has risen at the end of a write.
    // The command is loaded at the 8th edge of a write too, long after clk has
    // taken the previous request, and its toggle follows at the 40th.
    always @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle     <= 1'b0;
            request_hold_write <= 1'b0;
            request_hold_addr  <= 7'd0;
        end else if (command_edge) begin
            request_toggle     <= request_toggle ^ shift_in[6];
            request_hold_write <= ~shift_in[6];
            request_hold_addr  <= {shift_in[5:0], spi_mosi};
        end else if (write_edge & request_hold_write) begin
            request_toggle     <= ~request_toggle;
        end
    end

    always @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n)
            request_hold_data <= 32'd0;
        else if (write_edge & request_hold_write)
            request_hold_data <= {shift_in, spi_mosi};
    end

    // Acknowledge back into the SPI clock
    sync_cell u_acknowledge_sync (
        .clk   (spi_clk),
        .rst_n (rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_sync)
    );

    // Read data out, changed on the falling edge
    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n)
            shift_out <= 32'd0;
        else if (load_edge & ~request_hold_write & (acknowledge_sync == request_toggle))
            shift_out <= read_data_hold;
        else
            shift_out <= {shift_out[30:0], 1'b0};
    end

    always @(negedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n)
            miso_q <= 1'b0;
        else
            miso_q <= shift_out[31];
    end

    assign spi_miso = miso_q;

    // Request into clk
    // The edge detector's delay flop is the acknowledge itself, so it flips on
    // the same edge that loads read_data_hold.
    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge_toggle <= 1'b0;
        else
            acknowledge_toggle <= request_sync;
    end

    assign request       = request_sync ^ acknowledge_toggle;
    assign request_write = request_hold_write;
    assign request_addr  = request_hold_addr;
    assign request_data  = request_hold_data;

    // Held read data
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            read_data_hold <= 32'd0;
        else
            read_data_hold <= read_data;
    end

endmodule
